# Constraints of one mode as the timer holds them on the routed layout, written out whole so that
# they need none of the helper scripts that the project's SDC sources

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(OUT).raw

# The written file names the library of the corner it was read at and folds the cell and net
# derates together, so it is made to read the same at every corner: the driving cells lose their
# library, each derate is given for cells and nets apart, and the writer's header goes.
set raw [open $::env(OUT).raw]
set out [open $::env(OUT) w]
puts $out "# rre constraints, mode [file rootname [file tail $::env(SDC)]], written from the routed layout"
while {[gets $raw line] >= 0} {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
  if {[regexp {^set_timing_derate (-early|-late) ([0-9.]+)$} $line -> side value]} {
    puts $out "set_timing_derate $side $value -cell_delay"
    puts $out "set_timing_derate $side $value -net_delay"
    continue
  }
  puts $out $line
}
close $raw
close $out
file delete $::env(OUT).raw
