# Scan flops: every plain flop outside the clock and reset blocks becomes its scan twin.
# The kit's scan flops have only QN, like the plain ones, so stored values keep their polarity.

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb

set db [ord::get_db]
set block [ord::get_db_block]

proc skipped {name} {
  foreach pattern $::scan_skip {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# scan enable net on its port
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} continue
  set name [$inst getName]
  if {[skipped $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $enable
  incr swapped
}
global_connect

# a flop on the chains without a scan twin is a netlist fault
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![skipped [$inst getName]]} { error "scan: $master at [$inst getName] has no scan twin" }
}
puts "scan: $swapped flops swapped, $kept left out"

write_db $::env(OUT).odb
write_def $::env(OUT).def
