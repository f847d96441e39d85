# Metal-only ECO: the changed nets are routed, every other wire is held

source flow/settings.tcl
source flow/load.tcl

read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set started [clock seconds]
set cells [llength [$block getInsts]]

set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M4"}]
lassign [split $eco_layers -] bottom_layer top_layer
set tech [[ord::get_db] getTech]
foreach layer [list $bottom_layer $top_layer] {
  if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getType] ne "ROUTING"} {
    error "eco_route: ECO_LAYERS '$eco_layers' names no routing layer $layer"
  }
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# changed nets
set changed {}
set list [open $::env(NETS)]
foreach name [split [read $list] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route: changed net $name is not in the design" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "eco_route: changed net $name is a supply or special net" }
  if {[$net getWire] ne "NULL"} { error "eco_route: changed net $name still has its old wire" }
  dict set changed $name $net
}
close $list
if {![dict size $changed]} { error "eco_route: $::env(NETS) lists no net" }

# Every other net becomes special, with its shapes as special wires. The router then takes them as
# fixed metal of their own nets and routes nothing but the changed nets.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "eco_route: [dict size $changed] changed nets on $eco_layers, $held nets held"

# Held metal counts as blockage in the global routes, which serve only as guides here, so overflow
# there is accepted and the detailed router and the checks below judge the result.
set_routing_layers -signal $eco_layers
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(OUT).drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

drt::check_drc -output_file $::env(OUT).drc_check.rpt
set category [$block findMarkerCategory DRC]
set drc_violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set antenna_violations 0
dict for {name net} $changed { incr antenna_violations [check_antennas -net $name] }

# Each changed net's metal and vias, joined where they overlap on one layer, must hold every pin
proc touches {a b} {
  foreach box_a $a {
    lassign $box_a layer x0 y0 x1 y1
    foreach box_b $b {
      lassign $box_b other u0 v0 u1 v1
      if {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} { return 1 }
    }
  }
  return 0
}

proc open_pins {net} {
  set pieces {}
  set pins {}
  foreach term [$net getITerms] {
    set piece {}
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      lappend piece [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    lappend pieces $piece
  }
  foreach term [$net getBTerms] {
    set piece {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend piece [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [$term getName]
    lappend pieces $piece
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
      if {[$::shape isVia]} {
        set via [expr {[$::shape getTechVia] ne "NULL" ? [$::shape getTechVia] : [$::shape getVia]}]
        set box [$via getBBox]
        set dx [expr {[$::shape xMin] - [$box xMin]}]
        set dy [expr {[$::shape yMin] - [$box yMin]}]
        set piece {}
        foreach cut [$via getBoxes] {
          lappend piece [list [[$cut getTechLayer] getName] [expr {[$cut xMin] + $dx}] [expr {[$cut yMin] + $dy}] \
            [expr {[$cut xMax] + $dx}] [expr {[$cut yMax] + $dy}]]
        }
        lappend pieces $piece
      } else {
        lappend pieces [list [list [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]]
      }
    }
  }

  # flood from the first pin
  set reached [dict create 0 1]
  set queue {0}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    for {set other 0} {$other < [llength $pieces]} {incr other} {
      if {[dict exists $reached $other]} continue
      if {[touches [lindex $pieces $current] [lindex $pieces $other]]} {
        dict set reached $other 1
        lappend queue $other
      }
    }
  }
  set open {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {![dict exists $reached $index]} { lappend open [lindex $pins $index] }
  }
  return $open
}

# report of each changed net
set report [open $::env(OUT).route.rpt w]
puts $report [format "%-32s %5s %10s %5s  %-16s %s" net pins "length um" vias layers "open pins"]
set failures {}
set dbu [$block getDbUnitsPerMicron]
dict for {name net} $changed {
  set wire [$net getWire]
  set layers {}
  set length 0
  set vias 0
  set above {}
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($dbu)}]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        incr vias
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
        dict set layers [$layer getName] 1
      }
      if {[$layer getRoutingLevel] > $top_level} { dict set above [$layer getName] 1 }
    }
  }
  set open [open_pins $net]
  set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $report [format "%-32s %5d %10.2f %5d  %-16s %s" $name $pin_count $length $vias [join [lsort [dict keys $layers]] ,] $open]
  if {$pin_count >= 2 && $wire eq "NULL"} { lappend failures "$name is not routed" }
  if {[llength $open]} { lappend failures "$name leaves [llength $open] pins open" }
  if {[dict size $above]} { lappend failures "$name has wire on [join [dict keys $above] ,] above $top_layer" }
}
puts $report ""
puts $report "Detailed route DRC violations: $drc_violations. Antenna violations on the changed nets: $antenna_violations."
puts $report [format "Time from reading the DEF to the checks: %d s." [expr {[clock seconds] - $started}]]
close $report
if {$drc_violations} { lappend failures "$drc_violations DRC violations are left" }
if {$antenna_violations} { lappend failures "$antenna_violations antenna violations are left" }
if {[llength [$block getInsts]] != $cells} { lappend failures "the router changed the cell count from $cells to [llength [$block getInsts]]" }

# The held nets are written special here, so only the changed nets' wiring goes on, into a copy
# of the patched DEF.
write_def $::env(OUT).routed.def
if {[llength $failures]} { error "eco_route: [join $failures {; }]" }
puts [exec python3 scripts/def_splice.py $::env(PATCHED_DEF) $::env(OUT).routed.def $::env(NETS) $::env(OUT).def]
puts "eco_route: wrote $::env(OUT).def, report in $::env(OUT).route.rpt"
