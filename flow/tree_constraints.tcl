# Constraints on a built tree, in both modes. Port budgets follow the tree's mean arrival, and
# shift is timed beside func at both corners, so that repair sees the scan paths too.

set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
check_constraints
set mode_clocks [dict create func [lmap clock [all_clocks] { get_name $clock }]]
set scene_modes {}
foreach scene [sta::scenes] { dict set scene_modes [$scene name] func }

# shift scenes on the libraries that the func corners were given
set corner_libs {}
foreach lib [get_libs *] {
  set file [get_property $lib filename]
  foreach {corner code} {slow _SS_ fast _FF_} {
    if {[string match *${code}* $file]} { dict lappend corner_libs $corner $file }
  }
}
foreach macro $macro_masters {
  foreach corner {slow fast} { dict lappend corner_libs $corner $lib_dir/$macro.lib }
}
set_mode shift
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
  dict set scene_modes shift_$corner shift
}
read_sdc $::env(SDC_SHIFT)
# A clock gate whose test enable is held at 1 passes no rising edge in this timer, which would leave
# the registers and SRAMs behind it untimed in shift. With open gates the case is held on the scan
# flops' own enables instead, and the gates' test enables are left free. scan_en does not move during
# shift, so their checks are not timed.
if {$shift_gates_open} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  set gate_enables {}
  foreach cell [get_cells -filter {ref_name =~ SDF*}] { lappend scan_enables [get_pins [get_full_name $cell]/SE] }
  foreach cell [get_cells -filter {ref_name =~ ICG*}] { lappend gate_enables [get_pins [get_full_name $cell]/SE] }
  set_case_analysis 1 $scan_enables
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
  set_false_path -to $gate_enables
}
set_propagated_clock [all_clocks]
check_constraints
dict set mode_clocks shift [lmap clock [all_clocks] { get_name $clock }]
set_mode func
