# Functional ECO on a routed database: the patched RTL's new and changed registers and their fan-in
# cones (CONES, from scripts/eco_cones.py) go into a copy of the base, the old cones' dead gates are
# swept, and every cell that was there stays where it was. New cells are legalized into free sites
# around locked neighbours, new flops join the nearest scan chain of their clock and a leaf of their
# clock tree, and hold on the new paths is repaired with every old net and cell held. The nets whose
# pins change lose their wires; the next stage routes them.

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb
source flow/checks.tcl
source flow/tree_constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set_wire_rc -clock -layer $clock_wire_layer
source $::env(CONES)
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco: instance $name is not in the base" }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_set {net} {
  set pins [lmap term [$net getITerms] { expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"} }]
  lappend pins {*}[lmap term [$net getBTerms] { $term getName }]
  lsort $pins
}

proc combinational {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  regexp {^(AND|AO|BUF|FA|HA|INV|MAJ|NAND|NOR|OA|OR|XNOR|XOR|TIE)} [$master getName]
}

# the base as it stands
set before_pins {}
set before_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_pins [$net getName] [pin_set $net]
}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Fill comes out, so that new cells find free sites; it goes back where nothing new stands.
set fillers {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $fillers] fill cells taken out"

# gates of the changed registers' old cones in the layout, repair and hold buffers included
set old_cone {}
set stack {}
foreach {name base} $eco_changed_registers {
  dict for {pin net} [dict get $eco_changed_inputs $name] {
    lappend stack [[[find_inst $base] findITerm $pin] getNet]
  }
}
while {[llength $stack]} {
  set stack [lassign $stack net]
  if {$net eq "NULL"} continue
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {![combinational $inst] || [dict exists $old_cone [$inst getName]]} continue
    dict set old_cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend stack [$input getNet] }
    }
  }
}
puts "eco: [dict size $old_cone] gates in the changed registers' old cones"

# netlist nets of the cone: the boundary's nets are found in the layout, the rest are new
set nets {}
dict for {net item} $eco_boundary {
  lassign $item kind a b
  switch $kind {
    cell {
      set found [[[find_inst $a] findITerm $b] getNet]
      if {$found eq "NULL"} { error "eco: $a/$b drives no net in the base" }
    }
    port {
      set found [[$block findBTerm [db_name $a]] getNet]
      if {$found eq "NULL"} { error "eco: port $a has no net in the base" }
      # an input port drives only its port buffer, whose output is the signal inside
      set loads [lmap term [$found getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} { set found [[$buffer findITerm Y] getNet] }
      }
    }
    default { error "eco: boundary net $net is a constant, which this script does not tie" }
  }
  dict set nets $net $found
}

# new cells: registers under their own names as scan flops, gates under the ECO's prefix
set new_cells {}
set new_registers {}
dict for {name cell} $eco_cells {
  lassign $cell type pins outputs
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $type -> size flavor]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set inst_name [db_name $name]
    dict set new_registers $name $inst_name
  } elseif {[regexp {^(DFF|SDF|ICG|D.L)} $type]} {
    error "eco: new sequential cell $name ($type) has no scan twin here"
  } else {
    set master [$db findMaster $type]
    set inst_name $prefix$name
  }
  if {$master eq "NULL"} { error "eco: no master for $name ($type)" }
  if {[$block findInst $inst_name] ne "NULL"} { error "eco: $inst_name is in the base already" }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict set new_cells $name $inst
  dict for {pin net} $pins {
    if {$pin eq "CLK" && [dict exists $new_registers $name]} continue
    if {![dict exists $nets $net]} { dict set nets $net [odb::dbNet_create $block $prefix$net] }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "eco: $type has no pin $pin" }
    $term connect [dict get $nets $net]
  }
}

# the changed registers take their new cones
foreach {name base} $eco_changed_registers {
  set inst [find_inst $base]
  dict for {pin net} [dict get $eco_changed_inputs $name] {
    if {![dict exists $nets $net]} { error "eco: the new input $net of $name comes from no copied cell" }
    set term [$inst findITerm $pin]
    $term disconnect
    $term connect [dict get $nets $net]
  }
}

# dead gates of the old cones, until none is left
set swept {}
for {set sweeping 1} {$sweeping} {} {
  set sweeping 0
  dict for {name inst} $old_cone {
    if {[dict exists $swept $name] || [$inst isDoNotTouch]} continue
    set used 0
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      set net [$term getNet]
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
    }
    if {$used} continue
    dict set swept $name [[$inst getMaster] getName]
    set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    set sweeping 1
  }
}
puts "eco: [dict size $swept] dead gates swept"

# Places: each new cell settles at the mean of the old cells and new cells that it joins.
set anchors {}
set neighbours {}
dict for {name inst} $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      set other_name [$other_inst getName]
      if {[dict exists $before_cells $other_name] && ![dict exists $new_registers $other_name]} {
        dict lappend anchors $name [center $other_inst]
      } else {
        dict lappend neighbours $name $other_inst
      }
    }
  }
}
set all_anchors [concat {*}[dict values $anchors]]
if {![llength $all_anchors]} { error "eco: the new cells join no old cell" }
set sum_x 0; set sum_y 0
foreach point $all_anchors { lassign $point x y; incr sum_x $x; incr sum_y $y }
set start [list [expr {$sum_x / [llength $all_anchors]}] [expr {$sum_y / [llength $all_anchors]}]]
set places {}
dict for {name inst} $new_cells { dict set places $inst $start }
for {set round 0} {$round < 40} {incr round} {
  set next {}
  dict for {name inst} $new_cells {
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        if {[dict exists $places $other]} { lappend points [dict get $places $other] }
      }
    }
    if {![llength $points]} { dict set next $inst [dict get $places $inst]; continue }
    set sum_x 0; set sum_y 0
    foreach point $points { lassign $point x y; incr sum_x $x; incr sum_y $y }
    dict set next $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  set places $next
}
dict for {inst place} $places {
  lassign $place x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Old cells are locked while the new ones are legalized around them.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::before_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize

# Clock: each new flop joins the leaf of the nearest base register on its clock net.
set clock_leaves {}
dict for {name inst_name} $new_registers {
  set inst [$block findInst $inst_name]
  lassign [center $inst] x y
  set best ""
  foreach peer [dict get $eco_clock_peers $name] {
    set other [find_inst $peer]
    lassign [center $other] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $other; set best_distance $distance }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict set clock_leaves $name [list [$leaf getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Scan: each new flop goes into the chain of its clock after the nearest flop of that chain.
set chains {}
set chain_clock {}
set member {}
set file [open $::env(CHAINS_IN)]
foreach line [split [read $file] \n] {
  # words as written, since the names keep their escaped brackets
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 4} continue
  lassign $words - index clock length
  dict set chains $index [lrange $words 4 end]
  dict set chain_clock $index $clock
  foreach flop [lrange $words 4 end] { dict set member $flop $index }
}
close $file
set stitched {}
set scan_nets {}
dict for {name inst_name} $new_registers {
  set inst [$block findInst $inst_name]
  lassign [center $inst] x y
  # the chain of the clock peers
  set peer [lindex [dict get $eco_clock_peers $name] 0]
  if {![dict exists $member [db_name $peer]]} { error "eco: clock peer $peer of $name is on no chain" }
  set chain [dict get $member [db_name $peer]]
  set order [dict get $chains $chain]
  set best ""
  foreach flop $order {
    if {[dict exists $new_registers $flop]} continue
    lassign [center [$block findInst $flop]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $flop; set best_distance $distance }
  }
  # after the nearest flop, and after any new flop already put behind it
  set position [lsearch -exact $order $best]
  while {$position + 1 < [llength $order] && [lsearch -exact [dict values $new_registers] [lindex $order [expr {$position + 1}]]] >= 0} {
    incr position
  }
  set previous [$block findInst [lindex $order $position]]
  set previous_out [[$previous findITerm QN] getNet]
  if {$position + 1 < [llength $order]} {
    set next_pin [[$block findInst [lindex $order [expr {$position + 1}]]] findITerm SI]
  } else {
    set next_pin [[$block findInst scan_out_buffer$chain] findITerm A]
  }
  if {[$next_pin getNet] ne $previous_out} { error "eco: chain $chain does not run from [lindex $order $position] to the next flop" }
  $next_pin disconnect
  set out [[$inst findITerm QN] getNet]
  $next_pin connect $out
  [$inst findITerm SI] connect $previous_out
  dict set scan_nets [$previous_out getName] 1
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  dict set chains $chain [linsert $order [expr {$position + 1}] $inst_name]
  dict set stitched $name [list $chain [lindex $order $position]]
}
global_connect

set file [open $::env(OUT).chains w]
dict for {index order} $chains {
  puts $file "chain $index [dict get $chain_clock $index] [llength $order] [join $order { }]"
}
close $file

# Hold and slew on the new paths, with every old net and cell held. The nets from which a new flop's
# scan input now branches stay free, so that hold repair can pad that branch.
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before_pins $name] && ![dict exists $scan_nets $name] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend held $inst }
}
repair_design {*}$repair_design_options -slew_margin $slew_margin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach object $held { $object setDoNotTouch 0 }

# repair's cells and nets take the ECO's prefix too, so that every new object is known by its name
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] || [string match $prefix* $name] || [lsearch -exact [dict values $new_registers] $name] >= 0} continue
  $inst rename $prefix$name
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $before_pins $name] || [string match $prefix* $name]} continue
  $net rename $prefix$name
}
legalize
check_placement -verbose

# fill back where nothing new stands, then new fill in the gaps (every cell is one row high)
set rows {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span bx0 bx1
      if {$x < $bx1 && $bx0 < $x1} { set clash 1; break }
    }
  }
  if {$clash} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
set placement_error [catch {check_placement -verbose} placement_message]

# nets whose pins changed or that are new lose their wires
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq [pin_set $net]} continue
  lappend changed_nets $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# what changed against the base
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  if {![dict exists $before_cells $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {[dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed [lmap {name master} $swept { list $name $master }]
set report [open $::env(OUT).changes.rpt w]
puts $report "Functional ECO on [file tail $::env(IN)].odb"
puts $report ""
puts $report [format "%d new and %d changed registers. %d cells added, %d removed, %d old cells moved. %d fill cells taken out, %d put back." \
  [dict size $new_registers] [expr {[llength $eco_changed_registers] / 2}] [llength $added] [llength $removed] [llength $moved] \
  [llength $fillers] $restored]
puts $report "[llength $changed_nets] nets lose their wires and are routed again."
foreach {title entries} [list added $added removed $removed moved $moved "routed again" $changed_nets] {
  puts $report ""
  puts $report "$title ([llength $entries]):"
  foreach entry [lsort $entries] { puts $report "  $entry" }
}
puts $report ""
puts $report "clock leaves of the new flops (leaf net, nearest register, distance um):"
dict for {name leaf} $clock_leaves { puts $report "  $name [lindex $leaf 0] [lindex $leaf 1] [format %.1f [lindex $leaf 2]]" }
puts $report ""
puts $report "scan: chain and the flop that each new flop follows:"
dict for {name place} $stitched { puts $report "  $name chain [lindex $place 0] after [lindex $place 1]" }
close $report
if {[llength $moved]} { error "eco: [llength $moved] old cells moved: [lrange $moved 0 9]" }
if {$placement_error} { error "eco: placement is not legal: $placement_message" }

global_route -end_incremental
write_db $::env(OUT)_placed.odb

# The router can stop on a pin that it no longer reaches, on a net that was not touched. The nets of
# the pins that it names lose their wires too, and the design is routed again.
set first_layer [lindex [split $signal_layers -] 0]
set last_layer [lindex [split $signal_layers -] 1]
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
    lappend changed_nets [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
drt::check_drc -output_file $::env(OUT).drc_check.rpt
set category [$block findMarkerCategory DRC]
set drc_violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set antenna_violations [check_antennas]
puts "eco: after routing, $drc_violations DRC violations and $antenna_violations antenna violations"

# For sign-off's frozen check: the removed cells by name and the new sinks by their registers' names
set file [open $::env(FROZEN_EXCEPT) w]
puts $file "# generated by flow/eco_functional.tcl: the cells that the ECO swept and the flops that it added"
puts $file "\[frozen\]"
set names [lsort [dict keys $swept]]
foreach name [dict keys $new_registers] { lappend names "[lindex [split $name \$] 0]*" }
puts $file "except = \[[join [lmap name [lsort -unique $names] { format {"%s"} [string map {\\ \\\\} $name] }] {, }]\]"
close $file

set file [open $::env(OUT).nets w]
puts $file [join [lsort -unique $changed_nets] \n]
close $file
write_db $::env(OUT).odb
write_def $::env(OUT).def
puts [format "eco: %d cells added, %d removed, %d nets routed again; report in %s.changes.rpt" \
  [llength $added] [llength $removed] [llength [lsort -unique $changed_nets]] $::env(OUT)]
if {$drc_violations || $antenna_violations} { error "eco: $drc_violations DRC and $antenna_violations antenna violations are left" }
