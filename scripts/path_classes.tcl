# Worst slack by path class at one corner and mode, on sign-off's parasitics
#   DEF=.. SPEF=.. SDC=.. CORNER=SS|FF OUT=..csv [SRAM_OUT=..csv] [CLASSES=0], run by scripts/path_classes.py
#   and scripts/sram_leads.py

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set ::env(PLATFORM_DIR) $platform_dir
source flow/settings.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(CORNER)
if {$corner ni {SS FF}} { fail "unknown corner $corner" }
set mode [regsub {^rre_} [file rootname [file tail $::env(SDC)]] {}]
set with_classes [expr {![info exists ::env(CLASSES)] || $::env(CLASSES)}]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# inputs
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavor $vt_flavors { lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $macro_masters { lappend lefs $platform_dir/lef/$macro.lef }
set libs {}
foreach flavor $vt_flavors {
  set vt ${flavor}VT
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters { lappend libs $lib_dir/$macro.lib }
foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC) {*}$lefs {*}$libs] {
  if {![file readable $file]} { fail "missing input $file" }
}

# design
suppress_message STA 1212
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $::env(DEF)
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
dict for {name master} $masters {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![llength [get_lib_cells -quiet */$name]]} { fail "no Liberty view of $name" }
}

# parasitics, before the SDC so that its port budgets see the real clock arrivals
if {[catch {read_spef $::env(SPEF)} message]} { fail "cannot read $::env(SPEF): $message" }
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation report"
}
if {$partial} { fail "$partial drivers are partly annotated from $::env(SPEF)" }
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "NULL" || ![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
    incr bare
  }
}
if {$bare} { fail "$bare loaded nets have no parasitics from $::env(SPEF)" }

set ::clock_tree_built 1
read_sdc $::env(SDC)

# The timer passes no rising edge through a clock gate whose test enable is held at 1, so in shift
# everything behind a gate (the SRAMs among it) would go untimed. Where the settings open the gates,
# shift is timed as the layout times it: the case sits on the scan flops' own enables, and scan_en
# is freed and changes at the scan_clk edge. The shift constraints bound the dividers' crossings
# with scan_clk by a maximum delay, as do the capture constraints, so the timer's note that the two
# clocks share no period is expected in both.
if {$mode eq "shift" && $shift_gates_open} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter {ref_name =~ SDF*}] -filter {lib_pin_name == SE}]
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
  set_false_path -to [get_pins -of_objects [get_cells -filter {ref_name =~ ICG*}] -filter {lib_pin_name == SE}]
}
if {$mode in {shift capture}} { suppress_message STA 1010 }
set_propagated_clock [all_clocks]

# Names of the layout database keep the DEF's escapes, which the timer's names do not.
proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

proc passes_clock {inst pin} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [expr {$pin eq "CLK"}] }
  regexp {^(BUF|INV|CKINV|HB)} $master
}

# Clock of each register and SRAM, by the tree that reaches its clock pin: the clk_eq port's own
# net (the dividers) and each bypass mux's output. Shift drives every tree from scan_clk, so the
# timer's clocks cannot tell the domains apart there.
set domain {}
set roots [list clk_eq [[$block findBTerm clk_eq] getNet]]
foreach clock {clk_eq clk_h clk_q} mux $clock_muxes {
  set cell [$block findInst $mux]
  if {$cell eq "NULL"} { fail "no clock mux $mux" }
  lappend roots $clock [[$cell findITerm Y] getNet]
}
foreach {clock root} $roots {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {[passes_clock $inst $pin]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {$pin in {CLK clk}} {
        set name [plain $inst]
        if {[dict exists $domain $name] && [dict get $domain $name] ne $clock} {
          fail "$name is reached from both [dict get $domain $name] and $clock"
        }
        dict set domain $name $clock
      }
    }
  }
}

# Pins by kind. Capture's registers are named u_capture.*, the sample banks u_sample_buffer.*.
# The spare cells' clock pins are tied off.
set kind {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] isBlock]} {
    dict set kind [plain $inst] sram
    lappend srams [plain $inst]
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DH|DL)} $master]} {
    dict set kind [plain $inst] flop
  } elseif {[string match ICG* $master]} {
    dict set kind [plain $inst] gate
  }
}
if {[llength $srams] != [tcl::mathop::+ {*}$macro_counts]} { fail "[llength $srams] SRAMs, the settings give $macro_counts" }

proc group_add {group pin} {
  global groups
  dict lappend groups $group $pin
}
set groups {}
set sram_inputs {}
set unmapped 0
set cells {}
foreach pattern {DFF* SDF* ASYNC_DFF* DH* DL* ICG* fakeram*} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
    if {![string match spare_* [get_full_name $cell]]} { lappend cells $cell }
  }
}
if {[llength $cells] != [dict size $kind]} { fail "[llength $cells] of [dict size $kind] registers, gates and SRAMs found in the timer" }
foreach pin [get_pins -of_objects $cells] {
  set name [get_full_name $pin]
  regexp {^(.*)/([^/]+)$} $name -> inst port
  set what [dict get $kind $inst]
  set clock [expr {[dict exists $domain $inst] ? [dict get $domain $inst] : "none"}]
  if {$what ne "gate" && $clock eq "none" && $port in {CLK clk}} { incr unmapped }
  set capture [string match u_capture.* $inst]
  if {[get_property $pin direction] ne "input"} continue
  switch -- $what {
    flop {
      switch -glob -- $port {
        CLK { group_add "start $clock [expr {$capture ? "capture" : "other"}]" $pin }
        D { group_add "end data $clock" $pin }
        SI { group_add "end scan" $pin }
        RESETN - SETN { group_add "end reset" $pin }
        default { group_add "end untyped" $pin }
      }
    }
    gate {
      if {$port eq "ENA"} { group_add "end enable" $pin } elseif {$port ne "CLK"} { group_add "end untyped" $pin }
    }
    sram {
      if {$port eq "clk"} {
        group_add "start sram" $pin
        continue
      }
      dict lappend sram_inputs $inst $pin
      if {[string match u_sample_buffer.* $inst] && [string match wd_in* $port]} {
        group_add "end sram write_data" $pin
      } else {
        group_add "end sram other" $pin
      }
    }
  }
}
if {$unmapped} { fail "$unmapped registers and SRAMs are on none of the clk_eq, clk_h and clk_q trees" }
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk_eq scan_clk}} continue
  group_add "start port" $port
}
foreach port [all_outputs] { group_add "end port" $port }

# Classes, each a list of start groups and end groups whose paths it owns. Every pair of a start
# and an end group belongs to exactly one class, so that no path is left out.
set starts [lsort [lsearch -all -inline -glob [dict keys $groups] {start *}]]
set ends [lsort [lsearch -all -inline -glob [dict keys $groups] {end *}]]
proc class_of {start end} {
  lassign $start -> launch side
  set data_clock [lindex $end 2]
  if {$launch in {clk_eq clk_h clk_q} && [lrange $end 0 1] eq {end data} && $data_clock in {clk_eq clk_h clk_q}} {
    if {$launch eq $data_clock} { return "$launch registers" }
    return "$launch -> $data_clock"
  }
  if {$end eq {end sram write_data} && $side eq "capture"} { return "capture to SRAM write data" }
  if {[lrange $end 0 1] eq {end sram}} { return "other SRAM inputs" }
  if {$launch eq "sram" && [lrange $end 0 1] eq {end data}} { return "SRAM read to registers" }
  if {$launch eq "port" && [lrange $end 0 1] eq {end data}} { return "input ports to registers" }
  if {$launch in {clk_eq clk_h clk_q} && $end eq {end port}} { return "registers to output ports" }
  if {$end eq {end scan}} { return "scan inputs" }
  if {$end eq {end enable}} { return "clock gate enables" }
  if {$end eq {end reset}} { return "asynchronous resets" }
  return "other"
}
set classes {}
foreach start $starts {
  foreach end $ends { dict lappend classes [class_of $start $end] [list $start $end] }
}

puts "registers [llength [lsearch -all [dict values $kind] flop]], SRAMs [llength $srams]"
foreach group [concat $starts $ends] { puts "group {$group} [llength [dict get $groups $group]] pins" }

# worst path of each class and check, over the endpoints of every pair of groups
set checks [expr {$corner eq "SS" ? {setup max} : {hold min}}]
if {$with_classes} {
  set csv [open $::env(OUT) w]
  puts $csv "class,mode,corner,check,endpoints,slack_ps,startpoint,endpoint"
  foreach {check side} $checks {
    dict for {class pairs} $classes {
      set endpoints {}
      set worst ""
      foreach start [lsort -unique [lmap pair $pairs { lindex $pair 0 }]] {
        set to {}
        foreach pair $pairs {
          if {[lindex $pair 0] eq $start} { lappend to {*}[dict get $groups [lindex $pair 1]] }
        }
        foreach path [find_timing_paths -from [dict get $groups $start] -to $to -path_delay $side \
            -group_path_count 10000000 -endpoint_path_count 1] {
          dict set endpoints [get_full_name [get_property $path endpoint]] 1
          if {$worst eq "" || [get_property $path slack] < $worst_slack} {
            set worst_slack [get_property $path slack]
            set worst [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
          }
        }
      }
      if {$worst eq ""} {
        puts $csv "$class,$mode,$corner,$check,0,,,"
        puts "$class $check: no paths"
      } else {
        puts $csv [format "%s,%s,%s,%s,%d,%.1f,%s,%s" $class $mode $corner $check [dict size $endpoints] $worst_slack {*}$worst]
        puts [format "%s %s: %d endpoints, worst %.1f ps, %s to %s" $class $check [dict size $endpoints] $worst_slack {*}$worst]
      }
    }
  }
  close $csv
}

# worst slack at each SRAM's inputs
if {[info exists ::env(SRAM_OUT)]} {
  set table [open $::env(SRAM_OUT) w]
  puts $table "sram,mode,corner,check,pins,slack_ps,startpoint,endpoint"
  foreach {check side} $checks {
    foreach sram [lsort $srams] {
      set pins [dict get $sram_inputs $sram]
      set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        puts $table "$sram,$mode,$corner,$check,[llength $pins],,,"
        continue
      }
      set path [lindex $paths 0]
      puts $table [format "%s,%s,%s,%s,%d,%.1f,%s,%s" $sram $mode $corner $check [llength $pins] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $table
}
puts "path_classes: $mode $corner done"
