# Procedures of the clock tree stage

proc pins_of {inst direction} {
  set found {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {($direction eq "in" && [$term isInputSignal]) || ($direction eq "out" && [$term isOutputSignal])} { lappend found $term }
  }
  return $found
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# buffers, inverters and clock gates pass the clock on; registers and macros end it
proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name] || [string match HB* $name]}
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DH|DL)} [[$inst getMaster] getName]
}

# combinational cells ahead of a pin, back to registers and ports
proc fanin_cells {term} {
  set found {}
  set pending [list $term]
  while {[llength $pending]} {
    set pending [lassign $pending term]
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "" || [is_register $driver] || [lsearch $found $driver] >= 0} continue
    lappend found $driver
    lappend pending {*}[pins_of $driver in]
  }
  return $found
}

# same cell in another threshold flavor
proc swap_flavor {inst flavor} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_\w+$} $name _ASAP7_75t_$flavor name
  $inst swapMaster [[ord::get_db] findMaster $name]
}

# every net of the tree below a root net, in order from the root; without gates, the nets that
# no clock gate stands ahead of
proc tree_nets {root {through_gates 1}} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {![$term isInputSignal] || ![is_tree_cell [$term getInst]]} continue
      if {!$through_gates && [string match ICG* [[[$term getInst] getMaster] getName]]} continue
      foreach out [pins_of [$term getInst] out] {
        if {[$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $nets
}

proc has_sinks {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![is_tree_cell [$term getInst]]} { return 1 }
  }
  return 0
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# An SRAM clock pin hangs on a branch of two buffers: one beside the tree net that feeds it, so
# that the long wire loads no trunk, and one beside the pin. The feed is tried from the tree nets
# nearest the pin whose own arrival leads the target by the stated range, and the one that comes
# nearest without being late is kept. Delay buffers ahead of the pin's buffer make up the rest.
# Where a clock gate drives the SRAM's pin, the branch ends on the gate's clock pin, and the
# arrival at the SRAM's pin, through the gate, is held to the target.
proc hang_on_tree {sram root target masters {gate ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [$sram findITerm clk]
  set sta_pin [get_pins [$sram getName]/clk]
  set hang [expr {$gate eq "" ? $pin : [$gate findITerm CLK]}]
  lassign [beside $sram $pin] x y
  set ranked {}
  foreach net [tree_nets $root 0] {
    set driver [driver_of $net]
    if {$driver eq "" || $net in $::sram_branches} continue
    set lead [expr {$target - [get_property [sta_output $driver] arrival_max_rise] - ($gate eq "" ? 0 : $::sram_gate_delay)}]
    if {$lead < $::sram_feed_lead_min || $lead > $::sram_feed_lead_max} continue
    lassign [center $driver] driver_x driver_y
    lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  if {![llength $ranked]} { error "clock: no net of [$root getName] can feed [$sram getName]" }

  set name clock_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
  lassign $masters feed_master pin_master
  set branch [odb::dbNet_create $block ${name}_branch]
  set net [odb::dbNet_create $block ${name}_net]
  lappend ::sram_branches $branch $net
  $branch setSigType CLOCK
  $net setSigType CLOCK
  set near [odb::dbInst_create $block [[ord::get_db] findMaster $pin_master] ${name}_pin]
  [lindex [pins_of $near in] 0] connect $branch
  [lindex [pins_of $near out] 0] connect $net
  $hang connect $net
  $near setLocation $x $y
  $near setPlacementStatus PLACED
  set far [odb::dbInst_create $block [[ord::get_db] findMaster $feed_master] ${name}_feed]
  set input [lindex [pins_of $far in] 0]
  [lindex [pins_of $far out] 0] connect $branch

  set best ""
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$::sram_feed_tries - 1}]] {
    set feed [lindex $item 1]
    $far setPlacementStatus PLACED
    $far setLocation {*}[center [driver_of $feed]]
    detailed_placement
    $input connect $feed
    estimate_parasitics -placement
    set early [expr {$target - [get_property $sta_pin arrival_max_rise]}]
    set score [expr {$early < -$::sram_tolerance ? 1e6 - $early : $early}]
    if {$best eq "" || $score < $best_score} {
      set best $feed
      set best_score $score
    }
    $input disconnect
  }
  $far setLocation {*}[center [driver_of $best]]
  detailed_placement
  $input connect $best
  estimate_parasitics -placement

  set delays 0
  while {[get_property $sta_pin arrival_max_rise] < $target - $::sram_tolerance && $delays < $::sram_delays_max} {
    insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins [$near getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_delay -net_name ${name}_delay_net
    lappend ::sram_branches [[lindex [pins_of $near in] 0] getNet]
    incr delays
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock: %s fed from %s with %d delay buffers, arrival %.1f for %.1f ps" [$sram getName] [$best getName] \
    $delays [get_property $sta_pin arrival_max_rise] $target]
}

# Once the trees are balanced, an SRAM pin that ends late of its target first loses the delay buffers
# of its branch, and then its feed buffer is tried on the tree nets that lead the old feed, nearest
# first. The feed that comes nearest without being late is kept, the old one included.
proc rehang_sram {sram root target gate} {
  set block [ord::get_db_block]
  set name clock_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
  set sta_pin [get_pins [$sram getName]/clk]
  if {[get_property $sta_pin arrival_max_rise] <= $target + $::sram_tolerance} return
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match ${name}_delay* [$inst getName]] || [string match ${name}_late* [$inst getName]]} { lappend delays [$inst getName] }
  }
  if {[llength $delays]} {
    remove_buffers $delays
    estimate_parasitics -placement
  }
  set arrival [get_property $sta_pin arrival_max_rise]
  if {$arrival <= $target + $::sram_tolerance} {
    puts [format "clock: %s late after balancing, %d delay buffers taken out, arrival %.1f for %.1f ps" [$sram getName] \
      [llength $delays] $arrival $target]
    return
  }

  set far [$block findInst ${name}_feed]
  set input [lindex [pins_of $far in] 0]
  set old [$input getNet]
  set old_arrival [get_property [sta_output [driver_of $old]] arrival_max_rise]
  lassign [center [$block findInst ${name}_pin]] x y
  set ranked {}
  foreach net [tree_nets $root 0] {
    set driver [driver_of $net]
    if {$driver eq "" || $net in $::sram_branches || $net eq $old} continue
    if {[get_property [sta_output $driver] arrival_max_rise] >= $old_arrival} continue
    lassign [center $driver] driver_x driver_y
    lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  set best $old
  set best_score [expr {$arrival - $target > $::sram_tolerance ? 1e6 + $arrival - $target : $target - $arrival}]
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$::sram_feed_tries - 1}]] {
    set feed [lindex $item 1]
    $input disconnect
    $far setLocation {*}[center [driver_of $feed]]
    detailed_placement
    $input connect $feed
    estimate_parasitics -placement
    set early [expr {$target - [get_property $sta_pin arrival_max_rise]}]
    set score [expr {$early < -$::sram_tolerance ? 1e6 - $early : abs($early)}]
    if {$score < $best_score} {
      set best $feed
      set best_score $score
    }
  }
  $input disconnect
  $far setLocation {*}[center [driver_of $best]]
  detailed_placement
  $input connect $best
  estimate_parasitics -placement
  puts [format "clock: %s late after balancing, %d delay buffers taken out, fed again from %s, arrival %.1f for %.1f ps" \
    [$sram getName] [llength $delays] [$best getName] [get_property $sta_pin arrival_max_rise] $target]
}

# Once the trees are balanced, an SRAM pin that ends early of its target takes a delay buffer ahead
# of its pin buffer, in the flavour that brings it nearest the target, as long as that is nearer
# than before. A late one is only reported.
proc retarget_sram {sram target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name clock_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
  set near [[ord::get_db_block] findInst ${name}_pin]
  if {$near eq "NULL"} { error "clock: no pin buffer ${name}_pin for [$sram getName]" }
  set sta_pin [get_pins [$sram getName]/clk]
  lassign [center $near] x y
  set delays 0
  while {[get_property $sta_pin arrival_max_rise] < $target - $::sram_tolerance && $delays < $::sram_delays_max} {
    set before [expr {$target - [get_property $sta_pin arrival_max_rise]}]
    set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins [$near getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_late -net_name ${name}_late_net]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set best ""
    foreach flavor $::sram_retarget_flavors {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_\w+$} $::clock_delay_buffer _ASAP7_75t_$flavor]]
      estimate_parasitics -placement
      set error [expr {abs($target - [get_property $sta_pin arrival_max_rise])}]
      if {$best eq "" || $error < [lindex $best 1]} { set best [list $flavor $error] }
    }
    lassign $best flavor error
    if {$error >= abs($before)} {
      remove_buffers [list [$inst getName]]
      estimate_parasitics -placement
      break
    }
    $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_\w+$} $::clock_delay_buffer _ASAP7_75t_$flavor]]
    estimate_parasitics -placement
    incr delays
  }
  set arrival [get_property $sta_pin arrival_max_rise]
  set off [expr {abs($arrival - $target) > $::sram_tolerance ? ", outside the tolerance" : ""}]
  puts [format "clock: %s after balancing %d delay buffers, arrival %.1f for %.1f ps%s" [$sram getName] $delays $arrival $target $off]
}

proc sta_output {inst} {
  get_pins [$inst getName]/[[[lindex [pins_of $inst out] 0] getMTerm] getName]
}

# a point just outside the macro edge nearest to its pin
proc beside {macro pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$macro getBBox]
  lassign [center $pin] x y
  set gap [expr {$dbu / 2}]
  set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2
}

# mean, least and most late arrival at the sinks below a root net, in ps, at the slow corner
proc tree_arrivals {root} {
  set times {}
  foreach net [tree_nets $root] {
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || [is_tree_cell [$term getInst]]} continue
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set times [lsort -real $times]
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end] [llength $times]
}
