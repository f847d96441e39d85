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

# Registers of clk_h and clk_q stay near the clock pins, so that their trees fit the insertion
# budget. The region is a staircase of boxes that follows the Manhattan reach, or one box above
# the clock gap sized for the registers alone; with none, placement is free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin [lindex [[lindex [[$block findBTerm clk_eq] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set divided_registers {}
foreach cell [concat {*}[lmap clock $divided_clocks { all_registers -clock $clock -cells }]] {
  set inst [sta::sta_to_db_inst $cell]
  if {![$inst isBlock]} { lappend divided_registers $inst }
}
set region_style $divided_clock_region
if {[info exists ::env(DIVIDED_CLOCK_REGION)]} { set region_style $::env(DIVIDED_CLOCK_REGION) }

if {$region_style eq "reach"} {
  set reach [expr {round(($divided_clock_reach - $reach_margin) * $dbu) + [$pin yMin]}]
  set step [expr {round($reach_step * $dbu)}]
  set region [odb::dbRegion_create $block divided_clocks]
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
    set top [expr {min($y + $step, [$core yMax])}]
    set half [expr {$reach - $top}]
    if {$half <= 0} break
    odb::dbBox_create $region [expr {max([$core xMin], $pin_x - $half)}] $y [expr {min([$core xMax], $pin_x + $half)}] $top
  }
} elseif {$region_style eq "box"} {
  set area 0.0
  foreach inst $divided_registers {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set height [expr {sqrt($area / $divided_box_density / $divided_box_aspect)}]
  set width [expr {$height * $divided_box_aspect}]
  set bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { set bottom [expr {max($bottom, [[$inst getBBox] yMax])}] }
  }
  set bottom [expr {$bottom + round([lindex $macro_halo 1] * $dbu)}]
  set half [expr {round($width * $dbu / 2)}]
  set region [odb::dbRegion_create $block divided_clocks]
  odb::dbBox_create $region [expr {$pin_x - $half}] $bottom [expr {$pin_x + $half}] [expr {$bottom + round($height * $dbu)}]
  puts [format "floorplan: divided-clock box %.1f x %.1f um for %.0f um2 of registers" $width $height $area]
} elseif {$region_style ne "none"} {
  error "global_place: unknown divided-clock region $region_style"
}
if {$region_style ne "none"} {
  $region setRegionType INCLUSIVE
  foreach inst $divided_registers { $region addInst $inst }
  puts "floorplan: [llength [$region getRegionInsts]] registers of clk_h and clk_q kept in the $region_style region"
}

global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

source flow/checks.tcl
check_constraints
check_macros
check_supplies

write_db $::env(OUT).odb
write_def $::env(OUT).def
