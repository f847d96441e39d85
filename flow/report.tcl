# Setup and hold slack by clock, at the current parasitics

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach {kind delay} {setup max hold min} {
    set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
    set worst [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : "none"}]
    set total 0.0
    foreach end [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
    }
    puts [format "slack: %-8s %-5s worst %8s ps  total negative %10.1f ps" $clock $kind [format %.1f $worst] $total]
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max
report_design_area
