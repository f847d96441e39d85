# Spare cells for metal-only fixes, placed after global placement. Each group holds the same mix,
# with its inputs on a tie-low and a tie-high cell of its own and its outputs open. The groups lie
# on a regular grid over the standard-cell area, and beside the clock root, the divider and reset
# logic and the centre of each unit's cells. doc/plan.rst derives the mix, the count and the places.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group mix: master, count, and the tie level of each input pin
set spare_mix {
  INVx2_ASAP7_75t_L       2 {A 0}
  BUFx4_ASAP7_75t_L       1 {A 0}
  NAND2x1_ASAP7_75t_L     2 {A 0 B 0}
  NOR2x1_ASAP7_75t_L      2 {A 0 B 0}
  AOI22x1_ASAP7_75t_L     1 {A1 0 A2 0 B1 0 B2 0}
  OAI22x1_ASAP7_75t_L     1 {A1 0 A2 0 B1 0 B2 0}
  XOR2x1_ASAP7_75t_L      1 {A 0 B 0}
  DFFHQNx1_ASAP7_75t_L    1 {CLK 0 D 0}
  DFFASRHQNx1_ASAP7_75t_L 1 {CLK 0 D 0 SETN 1 RESETN 1}
}

# cells that a group of its own sits beside
set spare_units {
  capture u_capture.
  sample_buffer u_sample_buffer.
  window u_window.
  tap_interp u_tap_interp.
  equalizer u_equalizer.
  output u_output.
  position_model u_position_model.
  packet u_packet.
  regs u_regs.
}

# a group at (x, y) in dbu, its cells in two rows from the point east
proc spare_group {name x y} {
  global block db dbu spare_mix row_height spare_groups
  set tie_lo [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${name}_tielo]
  set tie_hi [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] spare_${name}_tiehi]
  set net_lo [odb::dbNet_create $block spare_${name}_lo]
  set net_hi [odb::dbNet_create $block spare_${name}_hi]
  [$tie_lo findITerm L] connect $net_lo
  [$tie_hi findITerm H] connect $net_hi
  set cells [list $tie_lo $tie_hi]
  foreach {master count pins} $spare_mix {
    set kind [string tolower [lindex [split $master _] 0]]
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$index]
      foreach {pin level} $pins {
        [$inst findITerm $pin] connect [expr {$level ? $net_hi : $net_lo}]
      }
      lappend cells $inst
    }
  }
  set row [expr {round($row_height * $dbu)}]
  set x0 $x
  set half [expr {[llength $cells] / 2}]
  foreach inst $cells index [lsearch -all $cells *] {
    if {$index == $half} {
      set x $x0
      incr y $row
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  lappend spare_groups $name
}

# centre of the placed cells whose names start with a prefix
proc cell_centre {prefix} {
  global block
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} { error "spares: no cell matches $prefix" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# keep-outs: every macro with its halo and a margin
set core [$block getCoreArea]
set keep_outs {}
set margin [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc in_keep_out {x y} {
  global keep_outs
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# the point of a list that lies nearest to (x, y) outside every keep-out
proc nearest_clear {x y points} {
  set best {}
  foreach point $points {
    lassign $point px py
    if {[in_keep_out $px $py]} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
  }
  if {$best eq ""} { error "spares: no cell outside the keep-outs near $x $y" }
  lrange $best 1 2
}

# Equal shares of a list of points {x y}, by cuts across the longer side of each share's bounding box
proc split_shares {points count} {
  if {$count == 1} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  concat [split_shares [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_shares [lrange $sorted $cut end] [expr {$count - $first}]]
}

set spare_groups {}

if {$spare_grid eq "pitch"} {
  # regular grid
  set pitch [expr {round($spare_pitch * $dbu)}]
  set columns [expr {int(([$core dx] - $pitch / 2) / $pitch) + 1}]
  set rows [expr {int(([$core dy] - $pitch / 2) / $pitch) + 1}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
      set y [expr {[$core yMin] + $pitch / 2 + $row * $pitch}]
      if {[in_keep_out $x $y]} continue
      spare_group grid_r${row}_c${column} $x $y
    }
  }
} elseif {$spare_grid eq "logic"} {
  # One group at the centre of each equal share of the placed logic cells. A centre that falls in
  # a keep-out, between the cells of a share that a macro divides, moves to the share's nearest cell.
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    lappend points [list $x $y]
  }
  set index 0
  foreach share [split_shares $points $spare_grid_groups] {
    set sum_x 0
    set sum_y 0
    foreach point $share {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $share]}]
    set y [expr {$sum_y / [llength $share]}]
    if {[in_keep_out $x $y]} { lassign [nearest_clear $x $y $share] x y }
    spare_group grid_s$index $x $y
    incr index
  }
} else {
  error "spares: unknown grid '$spare_grid'"
}

# beside the clock root, which stands at the clk_eq pin in the south clock gap
set pin [lindex [[lindex [[$block findBTerm clk_eq] getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin xMin] + [$pin xMax]) / 2 + round($spare_root_offset * $dbu)}]
spare_group clock_root $root_x [expr {[$core yMin] + round(2 * $row_height * $dbu)}]

# Beside the divider and reset logic, and in each unit's region. Where the groups follow the logic,
# a unit's centre that falls in a keep-out moves to the unit's nearest cell outside it.
foreach {name prefix} [concat {resets u_resets.} $spare_units] {
  lassign [cell_centre $prefix] x y
  if {$spare_grid eq "logic" && [in_keep_out $x $y]} {
    set points {}
    foreach inst [$block getInsts] {
      if {[string match $prefix* [$inst getName]]} { lappend points [$inst getLocation] }
    }
    lassign [nearest_clear $x $y $points] x y
  }
  spare_group $name $x $y
}

# Gates and ties stay out of repair and the ECO's resizing. Flops are left free, since the clock
# tree builder stops on a dont_touch flop; with their clock tied they are no tree sink.
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spare_count
  if {![string match DFF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect
puts "spares: [llength $spare_groups] groups, $spare_count cells"
