# Parasitics of the final layout at one corner for the hand-off SPEF

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb

# The platform's rules hold a single model, so both corners take model 0.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
