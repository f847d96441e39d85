# Worst and total negative slack of each scene; by clock where the path groups are the
# commands' own (func), as a whole in shift

proc slack_line {scene label delay args} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} return
  set total 0.0
  foreach end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 {*}$args] {
    set total [expr {$total + [get_property $end slack]}]
  }
  puts [format "scene: %-11s %-8s %-5s worst %8.1f ps  total negative %9.1f ps" $scene $label \
    [dict get {max setup min hold} $delay] [get_property [lindex $paths 0] slack] $total]
}

dict for {scene mode} $::scene_modes {
  foreach delay {max min} {
    if {$mode eq "func"} {
      foreach clock [lsort [dict get $::mode_clocks $mode]] { slack_line $scene $clock $delay -path_group $clock }
    } else {
      slack_line $scene all $delay
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "cells: %d placed cells, %d SLVT (%.1f%%), cell area %.0f um2" $cells $slvt [expr {100.0 * $slvt / $cells}] $area]
report_design_area
