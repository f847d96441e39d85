# Detailed routing

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb
source flow/checks.tcl
source flow/tree_constraints.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_tree_layers

detailed_route -output_drc $::env(OUT).drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas

write_db $::env(OUT).odb
write_def $::env(OUT).def
