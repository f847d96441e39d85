# Global placement, then scan chains stitched by where the flops landed

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers; ports under case analysis need them by hand
buffer_ports -inputs -outputs
foreach name {scan_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name input_$name -net_name ${name}_buffered
}

# Registers of clk_h and clk_q stay within reach of the clock pins, in a staircase of boxes
# that follows the Manhattan distance, so that their trees fit the insertion budget.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin [lindex [[lindex [[$block findBTerm clk_eq] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set reach [expr {round(($divided_clock_reach - $reach_margin) * $dbu) + [$pin yMin]}]
set step [expr {round($reach_step * $dbu)}]
set region [odb::dbRegion_create $block divided_clocks]
$region setRegionType INCLUSIVE
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
  set top [expr {min($y + $step, [$core yMax])}]
  set half [expr {$reach - $top}]
  if {$half <= 0} break
  odb::dbBox_create $region [expr {max([$core xMin], $pin_x - $half)}] $y [expr {min([$core xMax], $pin_x + $half)}] $top
}
foreach cell [concat {*}[lmap clock $divided_clocks { all_registers -clock $clock -cells }]] {
  set inst [sta::sta_to_db_inst $cell]
  if {![$inst isBlock]} { $region addInst $inst }
}
puts "floorplan: [llength [$region getRegionInsts]] registers of clk_h and clk_q kept within reach"

global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

source flow/checks.tcl
check_constraints
check_macros
check_supplies

write_db $::env(OUT).odb
write_def $::env(OUT).def
