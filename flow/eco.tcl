# ECO on the routed database: repair what the extracted wires break, then route the touched nets again

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb
source flow/checks.tcl
source flow/tree_constraints.tcl
if {$eco_slew_limit > 0} {
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $eco_slew_limit [current_design]
  }
  set_mode func
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set started [clock seconds]

# signal nets of two pins or more that have no wire
proc unrouted_nets {} {
  set unrouted 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { incr unrouted }
  }
  return $unrouted
}

proc read_extraction {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(OUT).spef
  foreach scene [dict keys $::scene_modes] { read_spef -corner $scene $::env(OUT).spef }
}

# worst slack and failing endpoints of each scene, failing endpoints over all scenes, and broken
# slew and capacitance limits
proc timing_summary {} {
  set summary [dict create setup 0 hold 0]
  foreach scene [dict keys $::scene_modes] {
    foreach {delay kind} {max setup min hold} {
      set worst [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
      set failing 0
      set guard [expr {$kind eq "hold" ? $::eco_hold_guard : 0}]
      foreach end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $guard] {
        if {[get_property $end slack] < $guard} { incr failing }
      }
      dict set summary $scene $kind [list [get_property [lindex $worst 0] slack] $failing]
      dict incr summary $kind $failing
    }
  }
  dict set summary slew [sta::max_slew_violation_count]
  dict set summary capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: %d setup and %d hold endpoints fail over all scenes, %d slew and %d capacitance limits are broken" \
    [dict get $summary setup] [dict get $summary hold] [dict get $summary slew] [dict get $summary capacitance]]
  return $summary
}

proc violated {summary} {
  expr {[dict get $summary setup] + [dict get $summary hold] + [dict get $summary slew] + [dict get $summary capacitance] > 0}
}

# cells by master and place, signal nets by their pins, and each routed net's wire in short
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  set wires {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap term [$net getITerms] { expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"} }]
    lappend pins {*}[lmap term [$net getBTerms] { $term getName }]
    dict set nets [$net getName] [lsort $pins]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire count] [$wire getLength] {*}[$box ll] {*}[$box ur]]
    }
  }
  return [dict create cells $cells nets $nets wires $wires]
}

# extracted wires before the ECO
set unrouted [unrouted_nets]
if {$unrouted} { error "eco: $unrouted signal nets of [file tail $::env(IN)].odb have no wire, so it is not routed" }
read_extraction
set before [timing_summary]
set after $before
source flow/report_stage.tcl
report_checks -scenes [dict keys $scene_modes] -path_delay min_max -slack_max 0 -group_path_count 20 -sort_by_slack -format end
report_check_types -max_slew -max_capacitance -violators

set original [snapshot]
set touched {}
set first_layer [lindex [split $signal_layers -] 0]
set last_layer [lindex [split $signal_layers -] 1]

# A round repairs on the extracted wires, legalizes, routes the touched nets and extracts again.
# Rerouted nets can come out a few ps slower than their estimates, hence the further rounds.
for {set round 1} {$round <= $eco_rounds && [violated $after]} {incr round} {
  set start [snapshot]
  global_route -start_incremental
  if {[dict get $after slew] + [dict get $after capacitance]} {
    repair_design {*}$repair_design_options -slew_margin $eco_slew_margin
  }
  if {[dict get $after setup]} { repair_timing -setup -setup_margin $eco_setup_margin }
  if {[dict get $after hold]} {
    if {$eco_sram_hold_at_pins} {
      source flow/sram_hold.tcl
      repair_sram_hold [expr {$eco_hold_guard + $eco_hold_margin}] $sram_hold_cell $sram_hold_rounds {}
    }
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # Repair may also shift cells that it leaves as they were. They go back to their places, and
  # every unchanged cell is locked while new and resized cells are legalized around it.
  set locked {}
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $start cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} continue
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { incr restored }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  check_supplies

  # Every net whose pins changed or whose cells are new, resized or moved loses its wire.
  set changed [snapshot]
  set shifted {}
  dict for {name cell} [dict get $changed cells] {
    if {![dict exists $start cells $name] || [dict get $start cells $name] ne $cell} { dict set shifted $name 1 }
  }
  set round_nets 0
  dict for {name pins} [dict get $changed nets] {
    set touch [expr {![dict exists $start nets $name] || [dict get $start nets $name] ne $pins}]
    foreach pin $pins {
      if {[dict exists $shifted [lindex [split $pin /] 0]]} { set touch 1 }
    }
    if {!$touch} continue
    dict set touched $name 1
    incr round_nets
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental

  # The router can stop on a pin that it no longer reaches, on a net that was not touched. The
  # nets of the pins that it names lose their wires too, and the round is routed again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(OUT).drc.rpt -bottom_routing_layer $first_layer \
        -top_routing_layer $last_layer -verbose 1} message]} break
    set blocked {}
    foreach name [regexp -all -inline {[^\s:;,]+/[^\s:;,.]+} $message] {
      set term [$block findITerm $name]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend blocked [$term getNet] }
    }
    if {$attempt >= $eco_route_attempts || ![llength $blocked]} { error $message }
    foreach net [lsort -unique $blocked] {
      puts "eco: pin access lost on [$net getName], routed again"
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  puts "eco: round $round put $restored shifted cells back, changed [dict size $shifted] cells and routed $round_nets nets again"

  read_extraction
  set after [timing_summary]
}
set rounds [expr {$round - 1}]

if {$rounds == 0} {
  # nothing violated: the routed database goes on as it is
  file copy -force $::env(IN).odb $::env(OUT).odb
  file copy -force $::env(IN).def $::env(OUT).def
  set outcome "Nothing is violated, so the database is passed on unchanged."
} else {
  set unrouted [unrouted_nets]
  if {$unrouted} { error "eco: $unrouted signal nets have no wire after routing" }
  set antenna_violations [check_antennas]
  drt::check_drc -output_file $::env(OUT).drc_check.rpt
  set drc_violations [[$block findMarkerCategory DRC] getMarkerCount]
  check_placement -verbose
  check_macros
  check_supplies
  write_db $::env(OUT).odb
  write_def $::env(OUT).def
  source flow/report_stage.tcl
  report_checks -scenes [dict keys $scene_modes] -path_delay min_max -slack_max 0 -group_path_count 20 -sort_by_slack -format end
  report_check_types -max_slew -max_capacitance -violators
  set outcome [format "Rounds of repair and routing: %d. After routing, the DRC check finds %d violations and the antenna check %d." \
    $rounds $drc_violations $antenna_violations]
  if {[violated $after]} { append outcome " Violations are left, listed below." }
}

# every change against the routed database
set final [snapshot]
set inserted {}
set resized {}
set moved {}
set removed {}
dict for {name cell} [dict get $final cells] {
  if {![dict exists $original cells $name]} {
    lappend inserted "$name [lindex $cell 0]"
  } elseif {[lindex [dict get $original cells $name] 0] ne [lindex $cell 0]} {
    lappend resized "$name [lindex [dict get $original cells $name] 0] -> [lindex $cell 0]"
  } elseif {[dict get $original cells $name] ne $cell} {
    lappend moved $name
  }
}
dict for {name cell} [dict get $original cells] {
  if {![dict exists $final cells $name]} { lappend removed "$name [lindex $cell 0]" }
}
set rerouted [lmap name [dict keys $touched] { expr {[dict exists $final nets $name] ? $name : [continue]} }]
set rewired {}
dict for {name wire} [dict get $final wires] {
  if {[dict exists $touched $name]} continue
  if {![dict exists $original wires $name] || [dict get $original wires $name] ne $wire} { lappend rewired $name }
}

set report [open $::env(OUT).changes.rpt w]
puts $report [format "ECO on %s.odb, %.1f minutes" [file tail $::env(IN)] [expr {([clock seconds] - $started) / 60.0}]]
puts $report ""
puts $report $outcome
puts $report [format "%d cells inserted, %d resized, %d removed, %d moved. %d nets routed again, %d more rewired by the router." \
  [llength $inserted] [llength $resized] [llength $removed] [llength $moved] [llength $rerouted] [llength $rewired]]
puts $report ""
puts $report "Worst slack in ps and failing endpoints, before -> after"
puts $report [format "%-11s %-6s %-6s  %-20s %-14s %-20s %-14s" scene mode corner setup failing hold failing]
foreach scene [dict keys $scene_modes] {
  set row [list $scene [dict get $scene_modes $scene] [expr {[string match *slow $scene] ? "SS" : "FF"}]]
  foreach kind {setup hold} {
    lassign [dict get $before $scene $kind] worst_before failing_before
    lassign [dict get $after $scene $kind] worst_after failing_after
    lappend row $worst_before $worst_after $failing_before $failing_after
  }
  puts $report [format "%-11s %-6s %-6s  %8.1f -> %8.1f %5d -> %5d  %8.1f -> %8.1f %5d -> %5d" {*}$row]
}
puts $report [format "Slew limits broken: %d before, %d after. Capacitance limits broken: %d before, %d after." \
  [dict get $before slew] [dict get $after slew] [dict get $before capacitance] [dict get $after capacitance]]
foreach {title entries} [list inserted $inserted resized $resized removed $removed moved $moved \
    "routed again" $rerouted "rewired by the router" $rewired] {
  puts $report ""
  puts $report "$title ([llength $entries]):"
  foreach entry [lsort $entries] { puts $report "  $entry" }
}
close $report

puts "eco: $outcome"
puts [format "eco: %d inserted, %d resized, %d removed, %d moved, %d nets routed again, %d rewired beside them" \
  [llength $inserted] [llength $resized] [llength $removed] [llength $moved] [llength $rerouted] [llength $rewired]]
puts "eco: changes in $::env(OUT).changes.rpt"
