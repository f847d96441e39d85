# Cell outlines by clock domain, for the floorplan picture: DEF=.. OUT=.. openroad -no_init -exit scripts/domain_map.tcl

set platform_dir $::env(PLATFORM_DIR)
source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# roots: the output net of each clock mux
set domain_of_net {}
foreach {mux domain} {u_clocks.u_clk_eq_mux.u_cell clk_eq u_clocks.u_clk_h_mux.u_cell clk_h u_clocks.u_clk_q_mux.u_cell clk_q} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} { error "domain_map: no clock mux $mux" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { dict set domain_of_net [[$iterm getNet] getName] $domain }
  }
}

# A clock net's domain is that of the net ahead of the buffer or inverter that drives it.
proc clock_domain {net} {
  global domain_of_net
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    set name [$net getName]
    if {[dict exists $domain_of_net $name]} { return [dict get $domain_of_net $name] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [llength [$driver getITerms]] > 4} { return "" }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    set net $input
    incr seen
  }
  return ""
}

# registers and macros by their clock pin
set domain_of {}
set sinks {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set domain [clock_domain [$iterm getNet]]
      if {$domain ne ""} {
        dict set domain_of [$inst getName] $domain
        lappend sinks $inst
      }
      break
    }
  }
}

# logic takes the domain of the first sink whose inputs it reaches, walking back from the sinks
set queue $sinks
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set domain [dict get $domain_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver_term [$net getITerms] {
        if {![$driver_term isOutputSignal]} continue
        set driver [$driver_term getInst]
        if {[dict exists $domain_of [$driver getName]] || [[$driver getMaster] isBlock]} continue
        dict set domain_of [$driver getName] $domain
        lappend next $driver
      }
    }
  }
  set queue $next
}

# one line a cell or macro: class and outline in um
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    # a spare that an ECO has wired drives a net
    set class spare
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set class spare_used }
    }
  } elseif {[string match ICG* [$master getName]]} {
    set class gate
  } elseif {[dict exists $domain_of [$inst getName]]} {
    set class [dict get $domain_of [$inst getName]]
  } else {
    set class other
  }
  dict incr counts $class
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $class {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set class [expr {[$bterm getName] in {clk_eq scan_clk} ? "clock_pin" : "pin"}]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $class {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
  }
}
foreach mux {u_clocks.u_clk_eq_mux.u_cell u_clocks.u_clk_h_mux.u_cell u_clocks.u_clk_q_mux.u_cell} {
  set box [[$block findInst $mux] getBBox]
  puts $out [format "root %.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
}
close $out
dict for {class count} $counts { puts "domain_map: $count $class" }
if {![dict exists $counts clk_eq] || ![dict exists $counts clk_h] || ![dict exists $counts clk_q]} {
  error "domain_map: a clock domain has no cells"
}
