# Clock trees from one root at the south center, then timing repair on the propagated clocks

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set_wire_rc -clock -layer $clock_wire_layer
source flow/clock_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Input buffers for the clock ports, which buffer_ports leaves out. The dividers hang on the clk_eq
# buffer, and the three bypass muxes take scan_clk from its buffer.
foreach port {clk_eq scan_clk} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $clock_port_buffer -net [$net getName] -buffer_name input_$port -net_name ${port}_buffered
}
set clock_input [[lindex [[[$block findBTerm clk_eq] getNet] getITerms] 0] getInst]

# Root cells: port buffers, dividers, bypass muxes and the cells that drive the muxes. The clock
# gates of registers on the mux outputs join them, so that their gated branches start at the root
# and reach their registers no later than the free branches do. A gate that clocks an SRAM
# (power gates, doc/plan.rst) stands beside the SRAM's clock pin instead, and hangs on the register
# tree with it below.
set mux_cells [lmap name $clock_muxes { $block findInst $name }]
set root_cells $mux_cells
set gates {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set driver [driver_of [[$inst findITerm clk] getNet]]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} { dict set sram_gates [$inst getName] $driver }
}
foreach inst $mux_cells {
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    set cell [$term getInst]
    if {[string match ICG* [[$cell getMaster] getName]] && $cell ni [dict values $sram_gates]} { lappend gates $cell }
  }
}
lappend root_cells {*}$gates
foreach port {clk_eq scan_clk} {
  foreach term [[[$block findBTerm $port] getNet] getITerms] { lappend root_cells [$term getInst] }
}
foreach inst $mux_cells {
  foreach term [pins_of $inst in] { lappend root_cells [driver_of [$term getNet]] }
}
foreach term [[[lindex [pins_of $clock_input out] 0] getNet] getITerms] { lappend root_cells [$term getInst] }

# A register on the falling edge of the clk_eq pin (the scan exit register) stands with the root
# cells behind its inverter, so that its clock wire stays short.
foreach inst $root_cells {
  if {$inst eq "" || ![string match INV* [[$inst getMaster] getName]]} continue
  foreach term [[[lindex [pins_of $inst out] 0] getNet] getITerms] {
    if {[is_register [$term getInst]]} { lappend root_cells [$term getInst] }
  }
}
set root_cells [lsort -unique [lsearch -all -inline -not $root_cells ""]]

# The divider outputs also feed logic across the die. That logic goes behind a buffer, so that
# the way from each divider to its mux carries no long wire.
foreach inst $root_cells {
  if {$inst in $mux_cells || $inst in $gates} continue
  foreach out [pins_of $inst out] {
    set loads {}
    foreach term [[$out getNet] getITerms] {
      if {[$term isInputSignal] && [$term getInst] ni $root_cells} { lappend loads [[$term getInst] getName]/[[$term getMTerm] getName] }
    }
    if {[llength $loads]} {
      insert_buffer -buffer_cell $clock_port_buffer -load_pins [get_pins $loads] -buffer_name clock_split -net_name clock_split_net
    }
  }
}

# SLVT for the inverters and muxes on the way to the trees, and for the clock gates below them.
# The next-state logic of the dividers joins the root cells.
foreach inst $root_cells {
  set master [[$inst getMaster] getName]
  if {$inst in $mux_cells || [string match INV* $master]} { swap_flavor $inst $clock_flavor }
}
foreach inst $root_cells {
  if {[is_register $inst]} { lappend root_cells {*}[fanin_cells [$inst findITerm D]] }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { swap_flavor $inst $clock_flavor }
}
foreach inst [concat $gates [dict values $sram_gates]] {
  set size [expr {$inst in $gates || $sram_gate_size eq "" ? $clock_gate_size : $sram_gate_size}]
  $inst swapMaster [[ord::get_db] findMaster [regsub {^ICGx\d+} [[$inst getMaster] getName] $size]]
}
set root_cells [lsort -unique $root_cells]

# Root cells go to the clock gap beside the clk_eq pin, in a short column just inside the core.
set pin [lindex [[lindex [[$block findBTerm clk_eq] getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin xMin] + [$pin xMax]) / 2 - round($root_offset * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set y [expr {[[$block getCoreArea] yMin] + $row}]
foreach inst $root_cells {
  $inst setLocation $root_x $y
  $inst setPlacementStatus PLACED
  incr y $row
}
detailed_placement
foreach inst $root_cells { $inst setPlacementStatus FIRM }
puts "clock: [llength $root_cells] root cells placed at the clk_eq pin"

# SRAM clock pins leave the tree while it is built and hang on the register trees after it. Where
# a gate clocks the SRAM, the gate's clock pin leaves instead, and the gate stands beside the
# SRAM's clock pin, where it drives a short wire.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[dict exists $sram_gates [$inst getName]]} {
    set gate [dict get $sram_gates [$inst getName]]
    set term [$gate findITerm CLK]
    lassign [beside $inst [$inst findITerm clk]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  } else {
    set gate ""
    set term [$inst findITerm clk]
  }
  lappend srams [list $inst [$term getNet] $gate]
  $term disconnect
}
if {[dict size $sram_gates]} {
  detailed_placement
  puts "clock: [dict size $sram_gates] SRAM clock gates placed beside their SRAMs' clock pins"
}

# Trees in two passes. The first builds the trees behind the clock gates too, the second rebuilds
# the trees from the bypass muxes, now balanced against the gated branches below them.
set_max_transition -clock_path $clock_slew [all_clocks]
set roots [lmap inst $mux_cells { [$inst findITerm Y] getNet }]
set tree_nets [concat {*}[lmap net $roots { tree_nets $net }]]
puts "clock: trees on [lmap net $tree_nets { $net getName }]"
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -apply_ndr none
clock_tree_synthesis -clk_nets [lmap net $roots { $net getName }] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -apply_ndr none
set_propagated_clock [all_clocks]

# Double spacing on the trunks. The kit's width table has no double width, so the router would
# write a wider rule as a taper of the least width.
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach root $roots {
  foreach net [tree_nets $root] {
    if {[has_sinks $net]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock: $trunks trunk nets on the double spacing rule"
estimate_parasitics -placement

# SRAM clock pins on the register trees, a little ahead of the registers
foreach root $roots { dict set targets $root [expr {[lindex [tree_arrivals $root] 0] - $sram_lead}] }
set sram_branches {}
foreach item $srams {
  lassign $item sram root gate
  hang_on_tree $sram $root [dict get $targets $root] $sram_clock_buffers $gate
}

# An SRAM's clock must come from its root through no clock gate but its own.
foreach item $srams {
  lassign $item sram root gate
  set net [[$sram findITerm clk] getNet]
  while {[$net getName] ne [$root getName]} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_cell $driver]} { error "clock: [$sram getName] is not clocked from [$root getName]" }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$driver ne $gate} { error "clock: [$sram getName] is clocked through the gate [$driver getName]" }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[lindex [pins_of $driver in] 0] getNet]
    }
  }
}
detailed_placement
estimate_parasitics -placement

# The divided clocks reach their trees through the divider, so the clk_eq mux gets the same
# delay on its functional input. The trees then line up in func, and in shift, where all three
# muxes take scan_clk from one point, only the trees' own latencies differ.
set eq_mux [lindex $mux_cells 0]
set divided_mean [expr {([lindex [tree_arrivals [lindex $roots 1]] 0] + [lindex [tree_arrivals [lindex $roots 2]] 0]) / 2}]
lassign [center $eq_mux] mux_x mux_y
set delays 0
while {[lindex [tree_arrivals [lindex $roots 0]] 0] < $divided_mean - $clock_balance} {
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$eq_mux getName]/A1] \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] -buffer_name clock_delay -net_name clock_delay_net
  incr delays
  if {$delays > 40} { error "clock: clk_eq tree still early after $delays delay buffers" }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts "clock: $delays delay buffers ahead of the clk_eq mux"

# The balancing moves the registers' mean, so each SRAM is held to its lead again
if {$sram_retarget} {
  foreach root $roots { dict set targets $root [expr {[lindex [tree_arrivals $root] 0] - $sram_lead}] }
  # A feed buffer loads the tree net that it hangs on, so feeding one pin again can make another late:
  # with sram_rehang the pins are gone through again while any is out of its tolerance.
  set passes [expr {$sram_rehang ? 4 : 1}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    foreach item $srams {
      lassign $item sram root gate
      if {$sram_rehang} { rehang_sram $sram $root [dict get $targets $root] $gate }
      retarget_sram $sram [dict get $targets $root]
    }
    detailed_placement
    estimate_parasitics -placement
    set missed {}
    foreach item $srams {
      lassign $item sram root
      set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
      if {abs($arrival - [dict get $targets $root]) > $sram_tolerance} {
        lappend missed [format "%s at %.1f ps for %.1f" [$sram getName] $arrival [dict get $targets $root]]
      }
    }
    if {![llength $missed]} break
  }
  if {$sram_lead_check} {
    if {[llength $missed]} { error "clock: SRAM clock pins outside $sram_tolerance ps of their targets: [join $missed {, }]" }
    puts "clock: every SRAM clock pin within $sram_tolerance ps of its target after $pass passes"
  }
}

# arrivals on the balanced trees
foreach item $srams {
  set sram [lindex $item 0]
  puts [format "clock: %-45s late arrival %6.1f ps" [$sram getName] [get_property [get_pins [$sram getName]/clk] arrival_max_rise]]
}
foreach root $roots {
  lassign [tree_arrivals $root] mean least most count
  puts [format "clock: %-12s %5d sinks  late arrival mean %6.1f  least %6.1f  most %6.1f ps" [$root getName] $count $mean $least $most]
}

# repair on the propagated clocks
source flow/checks.tcl
source flow/tree_constraints.tcl
estimate_parasitics -placement
repair_design {*}$repair_design_options -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {$sram_hold_at_pins} {
  source flow/sram_hold.tcl
  repair_sram_hold $sram_hold_margin $sram_hold_cell $sram_hold_rounds {estimate_parasitics -placement}
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
source flow/report.tcl
source flow/report_stage.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
