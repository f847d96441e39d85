# Global routing, and timing repair on the routed estimates

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb
source flow/checks.tcl
source flow/tree_constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set_wire_rc -clock -layer $clock_wire_layer

foreach {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose

estimate_parasitics -global_routing
source flow/report.tcl

# repair on the routes, then the touched nets routed again
global_route -start_incremental
repair_design {*}$repair_design_options -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {$sram_hold_at_pins} {
  source flow/sram_hold.tcl
  repair_sram_hold $sram_hold_margin $sram_hold_cell $sram_hold_rounds {estimate_parasitics -global_routing}
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

repair_antennas
check_antennas

check_placement -verbose
check_macros
check_supplies

estimate_parasitics -global_routing
source flow/report.tcl
source flow/report_stage.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
