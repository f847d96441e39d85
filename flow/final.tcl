# Fill, final database and timing on the extracted wires

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb
source flow/checks.tcl
source flow/tree_constraints.tcl

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
source flow/report.tcl
source flow/report_stage.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
