# Floorplan: die, macros, pins, taps and power grid

source flow/settings.tcl
source flow/load.tcl
read_verilog $::env(NETLIST)
link_design rre
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# The outline was frozen at RTL freeze (see the settings). The utilization that it gives is
# printed, and the floorplan check holds it to the plan's 53%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site_width 0.054
set row_height 0.27
set rows $core_rows
set sites $core_sites
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
puts "floorplan: cells and macros [format %.0f $area] um2, core [format %.2f [expr {$sites * $site_width}]] x [format %.2f [expr {$rows * $row_height}]] um at [format %.1f [expr {100 * $area / ($sites * $site_width * $rows * $row_height)}]]%, die [format %.2f [expr {$sites * $site_width + 2 * $core_margin}]] x [format %.2f $die_height] um"

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Placing puts the macro pins on M4 tracks, which can push a macro that is flush with a core edge
# over it by part of a pitch; it then steps back inside by whole pitches.
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
  set shift 0
  while {[$box yMax] + $shift > [$core yMax]} { incr shift -$pitch }
  while {[$box yMin] + $shift < [$core yMin]} { incr shift $pitch }
  lassign [$inst getLocation] at_x at_y
  $inst setPlacementStatus PLACED
  $inst setLocation $at_x [expr {$at_y + $shift}]
  $inst setPlacementStatus FIRM
}

if {[llength $macro_places]} {
  # a derivative: every macro by the table of its settings
  set placed {}
  foreach {name orientation x y} $macro_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan: no macro $name" }
    lassign [macro_size $inst] width height
    if {$y eq "north"} { set y [expr {$core_uy - $core_ly - $height}] }
    put_macro $inst [expr {$core_lx + $x}] [expr {$core_ly + $y}] $orientation
    lappend placed $inst
  }
  foreach master $macro_masters {
    foreach inst [macros_of $master] {
      if {$inst ni $placed} { error "floorplan: macro [$inst getName] is not in the table" }
    }
  }
} else {
  # sample buffer row on the south edge, read data turned to the top
  set samples [macros_of fakeram7_256x256]
  set x $core_lx
  foreach token $sample_row {
    switch $token {
      channel { set x [expr {$x + $sample_channel}] }
      gap {
        set gap_lx $x
        set x [expr {$x + $clock_gap}]
      }
      default {
        set samples [lassign $samples inst]
        put_macro $inst $x $core_ly $token
        lassign [macro_size $inst] width sample_height
        set x [expr {$x + $width}]
      }
    }
  }
  if {[llength $samples]} { error "floorplan: [llength $samples] sample macros left over by the row" }

  # tap grid banks at the north center, facing each other across the interpolator
  lassign [macros_of fakeram7_64x256] even odd
  lassign [macro_size $even] tap_width tap_height
  set tap_y [expr {$core_uy - $tap_height}]
  set tap_x [expr {($core_lx + $core_ux - 2 * $tap_width - $tap_channel) / 2}]
  put_macro $even $tap_x $tap_y MY
  set odd_x [expr {$tap_x + $tap_width + $tap_channel}]
  put_macro $odd $odd_x $tap_y R0

  # Runout memory east of the tap banks, pins toward the position model. It is flipped so that its
  # clock pin, a clk_q sink, comes to its south corner, nearest the clock root.
  set runout [macros_of fakeram_256x64]
  lassign [macro_size $runout] runout_width runout_height
  set runout_x [expr {$odd_x + $tap_width + $runout_gap}]
  put_macro $runout $runout_x [expr {$core_uy - $runout_height}] MX
}

# rows, taps and end caps around the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

if {[llength $pin_regions]} {
  set west_pins [get_ports {smp_data[*] smp_valid}]
  set east_pins [get_ports {out_data[*] out_valid out_ready}]
  set north_pins [get_ports {pes_value[*] pes_wedge[*] pes_valid cmd_data[*] cmd_valid cmd_ready sts_data[*] sts_valid sts_ready}]
  set south_pins [get_ports {clk_eq scan_clk scan_mode scan_en rst_n div_phase[*] scan_in[*] scan_out[*]}]
  foreach {side pins} [list left $west_pins right $east_pins top $north_pins bottom $south_pins] {
    lassign [dict get $pin_regions $side] from to
    set offset [expr {$side in {left right} ? $core_ly : $core_lx}]
    set_io_pin_constraint -pin_names $pins -region $side:[format %.2f-%.2f [expr {$offset + $from}] [expr {$offset + $to}]]
  }
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
} else {
  # pins by edge
  set die [$block getDieArea]
  set die_ux [expr {double([$die xMax]) / $dbu}]
  set sample_top [expr {$core_ly + $sample_height}]
  set west_pins [get_ports {smp_data[*] smp_valid}]
  set east_pins [get_ports {out_data[*] out_valid out_ready}]
  set north_pins [get_ports {pes_value[*] pes_wedge[*] pes_valid cmd_data[*] cmd_valid cmd_ready sts_data[*] sts_valid sts_ready}]
  set south_pins [get_ports {clk_eq scan_clk scan_mode scan_en rst_n div_phase[*] scan_in[*] scan_out[*]}]
  set_io_pin_constraint -pin_names $west_pins -region left:[format %.2f-%.2f $sample_top $core_uy]
  set_io_pin_constraint -pin_names $east_pins -region right:[format %.2f-%.2f $sample_top $core_uy]
  set_io_pin_constraint -pin_names $north_pins -region top:[format %.2f-%.2f $odd_x [expr {$runout_x + $runout_width + 20}]]
  set_io_pin_constraint -pin_names $south_pins -region bottom:[format %.2f-%.2f $gap_lx [expr {$gap_lx + $clock_gap}]]
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
}

source flow/pdn.tcl

source flow/checks.tcl
check_macros
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUT).odb
write_def $::env(OUT).def
