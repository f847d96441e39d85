# Final database of a metal-only ECO and its timing on the extracted wires. The fill and every cell
# stay as the base had them, so nothing is placed here.

source flow/settings.tcl
source flow/load.tcl
read_def $::env(IN).def
source flow/checks.tcl
source flow/tree_constraints.tcl

global_connect
check_placement -verbose
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
source flow/report.tcl
source flow/report_stage.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
