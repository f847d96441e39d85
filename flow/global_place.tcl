# Global placement, then scan chains stitched by where the flops landed

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers; ports under case analysis need them by hand
buffer_ports -inputs -outputs
foreach name {scan_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name input_$name -net_name ${name}_buffered
}

# Timing-driven placement can take a port buffer out again, so the ports' buffers are noted here
# and put back after it where they are gone.
set port_buffers {}
if {$port_buffers_kept} {
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      if {[regexp {^(input|output)\d+$} [[$iterm getInst] getName]]} { lappend port_buffers [$term getName] [[$iterm getInst] getName] }
    }
  }
}

# No region holds the divided-clock registers: their trees fit the insertion budget wherever
# the data flow puts them, and a region would keep every other cell out of it.
global_placement -timing_driven -density $place_density

set restored 0
foreach {port buffer} $port_buffers {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$buffer in [lmap iterm [$net getITerms] { [$iterm getInst] getName }]} continue
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_$port -net_name ${port}_port
  incr restored
}
if {$port_buffers_kept} { puts "place: [expr {[llength $port_buffers] / 2}] port buffers, $restored put back after placement" }
if {$port_buffers_held} {
  set held 0
  foreach {port buffer} $port_buffers {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^((input|output)\d+|port_.*)$} [$inst getName]]} { $inst setDoNotTouch 1; incr held }
    }
  }
  puts "place: $held port buffers held"
}

source flow/scan_stitch.tcl
source flow/spares.tcl

source flow/checks.tcl
check_constraints
check_macros
check_supplies

write_db $::env(OUT).odb
write_def $::env(OUT).def
