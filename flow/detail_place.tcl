# Repair and detailed placement

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

source flow/checks.tcl
check_constraints
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
source flow/report.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
