# Scan exit revision, netlist edit on the routed base: a scan exit register from the spare cells
# takes the place of scan_mode in the clear of the reset synchronizers. Nothing is added, moved or
# resized. The nets whose pins change lose their wires and are listed for the metal-only route.

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
  puts "edit: $message"
  exit 1
}

proc net_of {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { fail "[$inst getName]/$pin is on no net" }
  return [$term getNet]
}

# nets whose pins change, in the order they change
set changed {}
proc touch {net} {
  global changed
  if {[lsearch -exact $changed $net] < 0} { lappend changed $net }
}

# Spare cells and their tie nets are marked do-not-touch, which odb holds against a change of pins.
proc move_pin {inst pin net} {
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $term disconnect
  }
  $term connect $net
  touch $net
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
  return [odb::dbNet_create $block $name]
}

# the gate that makes the synchronizers' clear: walk back from their clear pins through buffers
set syncs {}
foreach inst [$block getInsts] {
  if {[string match {u_resets.u_sync_*.stage*_reg*} [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    lappend syncs $inst
  }
}
if {[llength $syncs] != 6} { fail "[llength $syncs] synchronizer flops found, 6 expected" }

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

proc inputs_of {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs $term }
  }
  return $inputs
}

proc single_input {inst} {
  return [expr {[llength [inputs_of $inst]] == 1 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]}]
}

set gates {}
foreach inst $syncs {
  set net [net_of $inst RESETN]
  set driver [driver_of $net]
  while {$driver ne "" && [single_input $driver]} {
    set driver [driver_of [[lindex [inputs_of $driver] 0] getNet]]
  }
  if {$driver eq ""} { fail "the clear of [$inst getName] has no gate" }
  if {[lsearch -exact $gates $driver] < 0} { lappend gates $driver }
}
if {[llength $gates] != 1} { fail "the synchronizers' clears come from [llength $gates] gates, one expected" }
set clear_gate [lindex $gates 0]

# Of its two inputs, one comes from rst_n and the other from scan_mode. Walk back from each
# through buffers and inverters that drive nothing else, to the net that they leave, counting the
# inversions on the way.
proc trace_back {term} {
  global block
  set inversions 0
  set last ""
  set net [$term getNet]
  while 1 {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $last $inversions] }
    set driver [driver_of $net]
    if {$driver eq "" || ![single_input $driver]} { return [list "" $last $inversions] }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads != 1} { return [list "" $last $inversions] }
    set last $driver
    if {[string match INV* [[$driver getMaster] getName]]} { incr inversions }
    set net [[lindex [inputs_of $driver] 0] getNet]
  }
}

set scan_side ""
set shared_side ""
foreach term [inputs_of $clear_gate] {
  lassign [trace_back $term] port last inversions
  set source [[[lindex [inputs_of [expr {$last eq "" ? $clear_gate : $last}]] 0] getNet] getName]
  puts "edit: clear gate [$clear_gate getName] pin [[$term getMTerm] getName] traces back to [expr {$port eq "" ? $source : $port}]\
 through [expr {$last eq "" ? "no cell" : [$last getName]}], $inversions inversions"
  if {$last ne "" && [string match *scan_mode* $source]} { set scan_side [list $term $last $inversions] }
  # Since the reset mend of release 1.10 the inverted scan_mode that the clear gate takes also clears the
  # dividers' arming registers, so synthesis may share one inverter among them: the pin's net is then
  # driven by an inverter of scan_mode that drives other pins too.
  set driver [driver_of [$term getNet]]
  if {$last eq "" && $port eq "" && $driver ne "" && [string match INV* [[$driver getMaster] getName]]
      && [string match *scan_mode* [[[lindex [inputs_of $driver] 0] getNet] getName]]} {
    set shared_side [list $term $driver]
  }
}
if {$scan_side ne ""} {
  lassign $scan_side scan_term scan_cell scan_inversions
  if {$scan_inversions % 2 != 1} { fail "the scan_mode side of [$clear_gate getName] has an even number of inversions" }
  set target_cell $scan_cell
} elseif {$shared_side ne ""} {
  lassign $shared_side scan_term shared_inverter
  puts "edit: the scan_mode side of [$clear_gate getName] shares [$shared_inverter getName] with other pins"
  set target_cell $clear_gate
} else {
  fail "no input of [$clear_gate getName] comes from scan_mode through a cell of its own or a shared inverter"
}

# the clk_eq pin's net behind its port buffer, ahead of the bypass mux
set port_net [[$block findBTerm clk_eq] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} { fail "clk_eq drives [llength $port_loads] pins, one port buffer expected" }
set clock_pin_net [net_of [[lindex $port_loads 0] getInst] Y]

# inverted scan_mode at the clk_eq bypass mux
set select_inverter [$block findInst u_clocks.u_clk_eq_mux.u_select_inverter]
if {$select_inverter eq "NULL"} { fail "no select inverter at the clk_eq bypass mux" }
set select_n [net_of $select_inverter Y]

# spares: the unused one of a master nearest to a point, in dbu
proc spare_unused {inst} {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![string match spare_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set taken {}
proc take_spare {master x y} {
  global block taken
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {$inst in $taken || ![spare_unused $inst]} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { fail "no unused spare $master" }
  lappend taken $best
  puts [format "edit: spare %s (%s), %.1f um from the target" [$best getName] $master [expr {$best_distance / 1000.0}]]
  return $best
}

# Scan exit register, from the spares nearest the cell that it will drive: clocked by the inverted
# clk_eq pin, reset while scan_mode is high, D tied high. It holds scan_exit_done itself, as the
# RTL does.
lassign [$target_cell getLocation] target_x target_y
set exit_register [take_spare DFFASRHQNx1_ASAP7_75t_L $target_x $target_y]
set clock_inverter [take_spare INVx2_ASAP7_75t_L $target_x $target_y]
set group [regsub {_dffasrhqnx1_\d+$} [$exit_register getName] ""]
set tie_high [net_of [$block findInst ${group}_tiehi] H]
if {[[net_of $exit_register SETN] getName] ne [$tie_high getName]} { fail "the exit register's SETN is not tied high" }
set clock_n [new_net eco_scan_exit_clock_n]
move_pin $clock_inverter A $clock_pin_net
move_pin $clock_inverter Y $clock_n
move_pin $exit_register CLK $clock_n
move_pin $exit_register D $tie_high
move_pin $exit_register RESETN $select_n

# The clear gate's scan_mode side takes the register's inverse in place of scan_mode. With an odd
# number of inversions on that side, the gate then sees scan_exit_done, which is low whenever
# scan_mode is high, and rst_n keeps its own path. Where the side's inverter is shared, a second spare
# inverter from the same group inverts the register's output, and the clear gate's pin alone moves to it.
set exit_n [new_net eco_scan_exit_done_n]
move_pin $exit_register QN $exit_n
if {$scan_side ne ""} {
  move_pin $scan_cell [[[lindex [inputs_of $scan_cell] 0] getMTerm] getName] $exit_n
  puts "edit: [$scan_cell getName] on the scan_mode side of [$clear_gate getName] now takes the scan exit register"
} else {
  set side_inverter [take_spare INVx2_ASAP7_75t_L $target_x $target_y]
  set exit_done [new_net eco_scan_exit_done]
  move_pin $side_inverter A $exit_n
  move_pin $side_inverter Y $exit_done
  move_pin $clear_gate [[$scan_term getMTerm] getName] $exit_done
  puts "edit: [$clear_gate getName] pin [[$scan_term getMTerm] getName] now takes the scan exit register through [$side_inverter getName]"
}

# The changed nets lose their wires and are routed again. A spare's tie net is one of them,
# because a pin left it.
set names {}
foreach net $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend names [$net getName]
}
set file [open $::env(OUT).nets w]
puts $file [join $names "\n"]
close $file
puts "edit: [llength $taken] spares used, [llength $names] nets to route: [join $names { }]"

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
