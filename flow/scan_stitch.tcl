# Scan chains by location: each chain stays in one clock domain, chains of a domain are equally long,
# and each runs north along the west half of its strip and back south along the east half.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# a port buffer between the port's net and a new net, placed at the pin
proc port_buffer {port input name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set shape [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [$shape xMin] [$shape yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# snake through bands of rows, south to north or back
proc snake {insts north} {
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    if {!$north} { set row [expr {-$row}] }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# the clock gate that drives a flop's clock pin, or nothing
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} { return [[$term getInst] getName] }
  }
  return ""
}

# the flops of each gate together, where the first of them falls in the order
proc group_by_gate {order} {
  set groups {}
  foreach inst $order { dict lappend groups [gate_of $inst] $inst }
  set grouped {}
  set done {}
  foreach inst $order {
    set gate [gate_of $inst]
    if {$gate eq ""} {
      lappend grouped $inst
    } elseif {![dict exists $done $gate]} {
      lappend grouped {*}[dict get $groups $gate]
      dict set done $gate 1
    }
  }
  return $grouped
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  if {[llength $clocks] != 1} { error "scan: [$inst getName] is clocked by {$clocks}, not by one clock" }
  dict lappend domains [lindex $clocks 0] $inst
}

# chains shared out by flop count, at least one a domain
set total 0
dict for {clock insts} $domains { incr total [llength $insts] }
set shares {}
set given 0
dict for {clock insts} $domains {
  set share [expr {max(1, int(double($scan_chains) * [llength $insts] / $total))}]
  dict set shares $clock $share
  incr given $share
}
while {$given < $scan_chains} {
  set best ""
  dict for {clock insts} $domains {
    set load [expr {double([llength $insts]) / ([dict get $shares $clock] + 1)}]
    if {$best eq "" || $load > $best_load} { set best $clock; set best_load $load }
  }
  dict incr shares $best
  incr given
}
if {$given > $scan_chains} { error "scan: [dict size $domains] domains need more than $scan_chains chains" }

# stitch
set chain 0
set report {}
dict for {clock insts} $domains {
  set count [dict get $shares $clock]
  set by_x [lmap item [lsort -integer -index 0 [lmap inst $insts { list [lindex [center $inst] 0] $inst }]] { lindex $item 1 }]
  set size [llength $by_x]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $by_x [expr {$strip * $size / $count}] [expr {($strip + 1) * $size / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] 0]]
    if {$scan_gate_groups} { set order [group_by_gate $order] }

    set previous [port_buffer [$block findBTerm scan_in\[$chain\]] [port_net scan_in\[$chain\]] scan_in_buffer$chain]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # the RTL ties scan_out low: take the tie off the port and drive it from the chain through a buffer
    set out [$block findBTerm scan_out\[$chain\]]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
      $out disconnect
      if {[llength [$tied getBTerms]] == 0 && [llength [lsearch -all -inline -not [lmap term [$tied getITerms] { $term isOutputSignal }] 1]] == 0} {
        foreach term [$tied getITerms] { odb::dbInst_destroy [$term getInst] }
        odb::dbNet_destroy $tied
      }
    }
    $out connect [port_buffer $out $previous scan_out_buffer$chain]

    lappend report [list $chain $clock [llength $order] [lmap inst $order { $inst getName }]]
    incr chain
  }
}

set file [open $::env(OUT).chains w]
foreach line $report {
  lassign $line index clock length names
  puts "scan: chain $index on $clock, $length flops"
  puts $file "chain $index $clock $length [join $names { }]"
}
close $file
