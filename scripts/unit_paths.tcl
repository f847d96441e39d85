# Worst setup path of each clk_eq path class at SS, then setup by clock, crossing and port group: DEF=.. OUT=.. [SPEF=..] [SDC=..] openroad -no_init -exit scripts/unit_paths.tcl
# Without SPEF the wires are estimated from placement and the clocks are ideal.

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source flow/settings.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rre_func.sdc"}]

# inputs
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
foreach flavor $vt_flavors {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavor}VT_SS_nldm_2*.lib.gz] {
    if {![string match *250407* $lib]} { read_liberty $lib }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
read_def $::env(DEF)
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

proc cells_of {patterns} {
  set found {}
  foreach pattern $patterns { lappend found {*}[get_cells -quiet $pattern] }
  if {![llength $found]} { error "unit_paths: no cells match $patterns" }
  return $found
}

# class, start cells, end cells
# a 256x256 bank holds one macro; a memory derivative's bank holds two 256x128 halves
set sample_macros {u_sample_buffer.g_bank*.u_sram.u_macro u_sample_buffer.g_bank*.u_sram.g_half*.u_half.u_macro}
set tap_macros {u_tap_interp.u_even.u_macro u_tap_interp.u_odd.u_macro}
set classes [list \
  "capture to sample SRAM write" {u_capture.*} $sample_macros \
  "sample SRAM read" $sample_macros {*} \
  "sample buffer to window" {u_sample_buffer.*} {u_window.*} \
  "window to equalizer" {u_window.*} {u_equalizer.*} \
  "window to lane product" {u_window.*} {u_equalizer.g_lane*.product*} \
  "lane product to sums" {u_equalizer.g_lane*.product*} {u_equalizer.*} \
  "tap bus, interpolator to equalizer" {u_tap_interp.*} {u_equalizer.*} \
  "tap SRAM read to blend" $tap_macros {u_tap_interp.*} \
  "within the interpolator" {u_tap_interp.*} {u_tap_interp.*} \
  "within the equalizer" {u_equalizer.*} {u_equalizer.*} \
  "offset, position model to interpolator" {u_position_model.*} {u_tap_interp.*} \
]

set out [open $::env(OUT) w]
puts $out [format "%-40s %9s  %s" "path class" "slack ps" "start and end"]
foreach {name from to} $classes {
  set paths [find_timing_paths -from [cells_of $from] -to [cells_of $to] -path_delay max -group_path_count 1]
  if {![llength $paths]} { error "unit_paths: no path for $name" }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-40s %9.1f  %s -> %s" $name [sta::time_sta_ui [$path slack]] $start $end]
}
# the enables of the clock gates (a derivative with power gates), where the design has them
set gates [get_cells -quiet {*.u_gate.u_cell *_gate.u_cell}]
if {[llength $gates]} {
  set paths [find_timing_paths -to [get_pins -of_objects $gates -filter "direction == input"] -path_delay max -group_path_count 1]
  if {![llength $paths]} { error "unit_paths: no path to a clock gate's enable" }
  set path [lindex $paths 0]
  puts $out [format "%-40s %9.1f  %s -> %s" "clock gate enables" [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set worst [lindex [find_timing_paths -path_group clk_eq -path_delay max -group_path_count 1] 0]
puts $out [format "%-40s %9.1f  %s -> %s" "worst of clk_eq" [sta::time_sta_ui [$worst slack]] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

# Setup of each clock: worst and total negative slack and the failing endpoints, over the
# endpoints that the clock captures.
proc endpoint_slacks {paths} {
  set slacks {}
  foreach path $paths { lappend slacks [sta::time_sta_ui [$path slack]] }
  return $slacks
}
proc summary {slacks} {
  if {![llength $slacks]} { return [format "%9s %10s %6s %8s" - - 0 0] }
  set worst [tcl::mathfunc::min {*}$slacks]
  set total 0.0
  set failing 0
  foreach slack $slacks { if {$slack < 0} { set total [expr {$total + $slack}]; incr failing } }
  return [format "%9.1f %10.1f %6d %8d" $worst $total $failing [llength $slacks]]
}
set clocks {clk_eq clk_h clk_q}
puts $out ""
puts $out [format "%-40s %9s %10s %6s %8s" "setup by capturing clock" "WNS ps" "TNS ps" "fail" "ends"]
foreach clock $clocks {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  puts $out [format "%-40s %s" $clock [summary [endpoint_slacks $paths]]]
}

# each pair of launching and capturing clocks, the crossings among them
puts $out ""
puts $out [format "%-40s %9s %10s %6s %8s" "setup by launch and capture clock" "WNS ps" "TNS ps" "fail" "ends"]
foreach from $clocks {
  foreach to $clocks {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} continue
    puts $out [format "%-40s %s" "$from -> $to" [summary [endpoint_slacks $paths]]]
  }
}

# each port group of the interface specification, inputs to registers and registers to outputs
set port_groups {
  "smp in" {smp_data[*] smp_valid} in
  "out in (out_ready)" {out_ready} in
  "out out" {out_data[*] out_valid} out
  "pes in" {pes_value[*] pes_wedge[*] pes_valid} in
  "cmd/sts in" {cmd_data[*] cmd_valid sts_ready} in
  "cmd/sts out" {cmd_ready sts_data[*] sts_valid} out
  "rst_n in" {rst_n} in
  "div_phase out" {div_phase[*]} out
}
puts $out ""
puts $out [format "%-40s %9s %10s %6s %8s" "setup by port group" "WNS ps" "TNS ps" "fail" "ends"]
foreach {name ports direction} $port_groups {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  }
  if {![llength $paths]} { error "unit_paths: no path for the port group $name" }
  puts $out [format "%-40s %s" $name [summary [endpoint_slacks $paths]]]
}
close $out
puts "unit_paths: wrote $::env(OUT)"
