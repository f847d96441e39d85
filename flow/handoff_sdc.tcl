# Constraints of one mode as the timer holds them on the routed layout, written out whole so that
# they need none of the helper scripts that the project's SDC sources

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(OUT)
