# Holds the floorplan and the placed design to the floorplan and scan targets of the plan.
# Run from the project's root: FLOORPLAN_DEF=.. PLACED_DEF=.. SDC=.. openroad -no_init -exit scripts/check_floorplan.tcl

set failures 0
set passes 0

proc verdict {name ok detail} {
  if {$ok} {
    incr ::passes
    puts "PASS  $name: $detail"
  } else {
    incr ::failures
    puts "FAIL  $name: $detail"
  }
}

# a check that stops with an error fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} { verdict $name 0 "could not run: $message" }
}

proc finish {} {
  puts "check_floorplan: $::passes passed, $::failures failed"
  exit [expr {$::failures > 0 || $::passes == 0}]
}

if {[catch {
  source flow/settings.tcl
  set platform_dir $::env(PLATFORM_DIR)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
  foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
} message]} {
  verdict setup 0 "could not read the settings or the kit: $message"
  finish
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc box {object} {
  set bbox [$object getBBox]
  lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { um $value }
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { um $value }
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return $found
}

# read data and the pin edge, from the placed pin shapes
proc pin_side {inst} {
  lassign [box $inst] lx ly ux uy
  lassign [box [$inst findITerm {rd_out[0]}]] px py
  list [expr {$px < ($lx + $ux) / 2 ? "west" : "east"}] [expr {$py < ($ly + $uy) / 2 ? "bottom" : "top"}]
}

# floorplan
if {[catch { read_def $::env(FLOORPLAN_DEF) } message]} {
  verdict floorplan_read 0 $message
  finish
}
set block [ord::get_db_block]

check utilization {
  lassign [core_box] lx ly ux uy
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set share [expr {$area / (($ux - $lx) * ($uy - $ly))}]
  verdict utilization [expr {abs($share - $core_utilization) <= 0.01}] \
    [format "cells and macros fill %.1f%% of the core at the floorplan, aim %.0f%%" [expr {100 * $share}] [expr {100 * $core_utilization}]]
}

# The die is 2:1 when it is within one site in width and one row in height of an exact 2:1
# rectangle, so twice its height may differ from its width by a site and two rows.
check aspect {
  set die [$block getDieArea]
  set width [um [expr {[$die xMax] - [$die xMin]}]]
  set height [um [expr {[$die yMax] - [$die yMin]}]]
  set tolerance [expr {0.054 + 2 * 0.27}]
  verdict aspect [expr {abs($width - $die_aspect * $height) <= $tolerance + 1e-6}] \
    [format "die %.2f x %.2f um, width minus twice the height %.3f um, tolerance %.3f" $width $height [expr {$width - $die_aspect * $height}] $tolerance]
}

check outline {
  set die [$block getDieArea]
  set width [um [expr {[$die xMax] - [$die xMin]}]]
  set height [um [expr {[$die yMax] - [$die yMin]}]]
  set frozen_width [expr {$core_sites * 0.054 + 2 * $core_margin}]
  set frozen_height [expr {$core_rows * 0.27 + 2 * $core_margin}]
  verdict outline [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] \
    [format "die %.2f x %.2f um, frozen outline %.2f x %.2f um (%d sites, %d rows)" $width $height $frozen_width $frozen_height $core_sites $core_rows]
}

# The die is a rectangle between 1:1 and 2:1 wide, of at most the plan's area.
check die_area {
  set die [$block getDieArea]
  set width [um [expr {[$die xMax] - [$die xMin]}]]
  set height [um [expr {[$die yMax] - [$die yMin]}]]
  set ratio [expr {$width / $height}]
  verdict die_area [expr {$width * $height <= $die_area_max && $ratio >= 1.0 - 1e-6 && $ratio <= 2.0 + 0.6 / $height}] \
    [format "die %.2f x %.2f um, %.0f um2 of at most %.0f, aspect %.3f:1" $width $height [expr {$width * $height}] $die_area_max $ratio]
}

# placed design
if {[catch {
  odb::dbChip_destroy [[ord::get_db] getChip]
  read_def $::env(PLACED_DEF)
} message]} {
  verdict placed_read 0 $message
  finish
}
set block [ord::get_db_block]
lassign [core_box] core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]

check macro_count {
  set counts [lmap master $macro_masters { llength [macros_of $master] }]
  verdict macro_count [expr {$counts eq $macro_counts}] "[join [lmap master $macro_masters count $counts { format "%d %s" $count $master }] {, }]"
}

# a macro of the table, whose name a DEF may carry with escaped brackets
proc table_macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# a derivative's macros stand at the places of its table
proc table_checks {} {
  global block macro_places macro_channel_min pin_regions core_lx core_ly core_ux core_uy
  set pitch [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]

  check macro_places {
    set bad {}
    foreach {name orientation x y} $macro_places {
      set inst [table_macro $name]
      if {$inst eq "NULL"} { lappend bad "no $name"; continue }
      lassign [box $inst] lx ly ux uy
      if {$y eq "north"} { set y [expr {$core_uy - $core_ly - ($uy - $ly)}] }
      if {[$inst getOrient] ne [dict get {R0 R0 MX MX MY MY R180 R180} $orientation]} { lappend bad "$name is [$inst getOrient], not $orientation" }
      if {abs($lx - $core_lx - $x) > 0.01 || abs($ly - $core_ly - $y) > $pitch + 0.01} {
        lappend bad [format "%s at %.2f %.2f, not %.2f %.2f" $name [expr {$lx - $core_lx}] [expr {$ly - $core_ly}] $x $y]
      }
    }
    verdict macro_places [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad {; }] : "[expr {[llength $macro_places] / 4}] macros at the places and orientations of the plan"}]
  }

  # Every pin edge faces free core of at least the least channel, and every sample and tap macro
  # turns its read data toward the band: up in the south row, down in the north row.
  check macro_channels {
    set macros [lmap {name orientation x y} $macro_places { table_macro $name }]
    set boxes [lmap inst $macros { box $inst }]
    set bad {}
    set least 1e9
    foreach inst $macros mbox $boxes {
      lassign $mbox lx ly ux uy
      lassign [pin_side $inst] edge data
      # free width in front of the pin edge, up to the core edge or the nearest macro
      set free [expr {$edge eq "east" ? $core_ux - $ux : $lx - $core_lx}]
      foreach other $boxes {
        if {$other eq $mbox} continue
        lassign $other ox0 oy0 ox1 oy1
        if {$oy1 <= $ly + 0.01 || $oy0 >= $uy - 0.01} continue
        if {$edge eq "east" && $ox0 >= $ux - 0.01} { set free [expr {min($free, $ox0 - $ux)}] }
        if {$edge eq "west" && $ox1 <= $lx + 0.01} { set free [expr {min($free, $lx - $ox1)}] }
      }
      set least [expr {min($least, $free)}]
      if {$free < $macro_channel_min - 0.01} { lappend bad [format "%s faces %.2f um" [$inst getName] $free] }
      if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        set south [expr {abs($ly - $core_ly) < 0.3}]
        if {($south && $data ne "top") || (!$south && $data ne "bottom")} { lappend bad "[$inst getName] has its read data at the $data" }
      }
    }
    verdict macro_channels [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad {; }] : [format "pin edges face at least %.2f um (plan %.2f), read data toward the band" $least $macro_channel_min]}]
  }

  check clock_gap {
    lassign [dict get $pin_regions bottom] from to
    set gap_lx [expr {$core_lx + $from}]
    set gap_ux [expr {$core_lx + $to}]
    set blocked {}
    foreach {name orientation x y} $macro_places {
      lassign [box [table_macro $name]] lx ly ux uy
      if {$ly < $core_ly + 1.0 && $lx < $gap_ux - 0.01 && $ux > $gap_lx + 0.01} { lappend blocked $name }
    }
    set outside {}
    foreach term [$block getBTerms] {
      if {![string match {scan_*} [$term getName]] && [$term getName] ni {clk_eq rst_n div_phase[0] div_phase[1]}} continue
      set shape [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
      set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      if {$x < $gap_lx || $x > $gap_ux} { lappend outside [$term getName] }
    }
    verdict clock_gap [expr {![llength $blocked] && ![llength $outside]}] \
      [format "gap %.1f to %.1f um clear of macros (%d in it), %.1f%% of the width off the middle, %d south pins outside it" \
        [expr {$from}] [expr {$to}] [llength $blocked] [expr {100 * abs(($gap_lx + $gap_ux) / 2 - ($core_lx + $core_ux) / 2) / ($core_ux - $core_lx)}] [llength $outside]]
  }
}

if {[llength $macro_places]} {
  table_checks
} else {
  check sample_row {
    set bad {}
    foreach inst [macros_of fakeram7_256x256] {
      lassign [box $inst] lx ly ux uy
      lassign [pin_side $inst] edge data
      if {abs($ly - $core_ly) > 0.3} { lappend bad "[$inst getName] stands [format %.2f [expr {$ly - $core_ly}]] um off the south edge" }
      if {[$inst getOrient] ni {MX R180}} { lappend bad "[$inst getName] is [$inst getOrient]" }
      if {$data ne "top"} { lappend bad "[$inst getName] has its read data at the $data" }
    }
    verdict sample_row [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad {; }] : "seven macros flush with the south edge, MX or R180, read data at the top"}]
  }

  # every pin edge of the row faces a channel: the core edge, the clock gap or the pin edge of its pair
  check sample_channels {
    set row [lsort -real -index 1 [lmap inst [macros_of fakeram7_256x256] { list $inst [lindex [box $inst] 0] }]]
    set bad {}
    set gaps {}
    set previous_ux $core_lx
    set previous_edge ""
    foreach item $row {
      set inst [lindex $item 0]
      lassign [box $inst] lx ly ux uy
      set edge [lindex [pin_side $inst] 0]
      set gap [expr {$lx - $previous_ux}]
      lappend gaps [format %.1f $gap]
      if {$edge eq "west" && $gap < $sample_channel - 0.5} { lappend bad "[$inst getName] faces a gap of [format %.1f $gap] um" }
      if {$previous_edge eq "east" && $gap < $sample_channel - 0.5} { lappend bad "the macro west of [$inst getName] faces a gap of [format %.1f $gap] um" }
      if {$edge eq "west" && $previous_edge eq "west" && $gap > 0.5} { lappend bad "[$inst getName] faces the back of its neighbour" }
      set previous_ux $ux
      set previous_edge $edge
    }
    set gap [expr {$core_ux - $previous_ux}]
    lappend gaps [format %.1f $gap]
    if {$previous_edge eq "east" && $gap < $sample_channel - 0.5} { lappend bad "the east macro faces a gap of [format %.1f $gap] um" }
    verdict sample_channels [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad {; }] : "pin edges face channels; gaps west to east [join $gaps { }] um"}]
  }

  check clock_gap {
    set row [lsort -real -index 0 [lmap inst [macros_of fakeram7_256x256] { box $inst }]]
    set widest 0
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set gap [expr {[lindex $east 0] - [lindex $west 2]}]
      if {$gap > $widest} {
        set widest $gap
        set gap_lx [lindex $west 2]
        set gap_ux [lindex $east 0]
      }
    }
    set off [expr {abs(($gap_lx + $gap_ux) / 2 - ($core_lx + $core_ux) / 2) / $core_width}]
    set outside {}
    foreach term [$block getBTerms] {
      if {![string match {scan_*} [$term getName]] && [$term getName] ni {clk_eq rst_n div_phase[0] div_phase[1]}} continue
      set shape [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
      set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      if {$x < $gap_lx || $x > $gap_ux} { lappend outside [$term getName] }
    }
    verdict clock_gap [expr {$widest >= $clock_gap - 0.5 && $off <= 0.1 && ![llength $outside]}] \
      [format "gap of %.1f um between sample macros, %.1f%% of the width off the middle, %d south pins outside it" $widest [expr {100 * $off}] [llength $outside]]
  }

  check tap_banks {
    lassign [macros_of fakeram7_64x256] first second
    set bad {}
    set edges {}
    foreach inst [list $first $second] {
      lassign [box $inst] lx ly ux uy
      lassign [pin_side $inst] edge data
      if {abs($uy - $core_uy) > 0.3} { lappend bad "[$inst getName] is not flush with the north edge" }
      if {$data ne "bottom"} { lappend bad "[$inst getName] has its read data at the $data" }
      lappend edges [list [expr {($lx + $ux) / 2}] $edge]
    }
    lassign [lsort -real -index 0 $edges] west east
    if {[lindex $west 1] ne "east" || [lindex $east 1] ne "west"} { lappend bad "the banks do not face each other" }
    set middle [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
    if {abs($middle - ($core_lx + $core_ux) / 2) > 0.1 * $core_width} { lappend bad "the pair is off the north center" }
    verdict tap_banks [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad {; }] : "north center, facing each other, read data at the bottom"}]
  }

  check runout {
    set inst [lindex [macros_of fakeram_256x64] 0]
    lassign [box $inst] lx ly ux uy
    set east [tcl::mathfunc::max {*}[lmap bank [macros_of fakeram7_64x256] { lindex [box $bank] 2 }]]
    verdict runout [expr {$lx > $east && $ux < $core_ux - 0.1 * $core_width}] \
      [format "runout macro from x %.1f to %.1f um, east of the tap banks (%.1f) and clear of the north-east corner" $lx $ux $east]
  }

}

check halos {
  lassign $macro_halo halo_x halo_y
  set fences {}
  foreach master $macro_masters {
    foreach inst [macros_of $master] {
      lassign [box $inst] lx ly ux uy
      lappend fences [list [$inst getName] [expr {$lx - $halo_x + 0.01}] [expr {$ly - $halo_y + 0.01}] [expr {$ux + $halo_x - 0.01}] [expr {$uy + $halo_y - 0.01}]]
    }
  }
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box $inst] lx ly ux uy
    foreach fence $fences {
      lassign $fence name fx fy gx gy
      if {$lx < $gx && $ux > $fx && $ly < $gy && $uy > $fy} { lappend inside "[$inst getName] in the halo of $name" }
    }
  }
  verdict halos [expr {![llength $inside]}] [expr {[llength $inside] ? "[llength $inside] cells, first [lindex $inside 0]" : "no cell within $halo_x x $halo_y um of a macro"}]
}

check pins {
  set sides {
    left {smp_*}
    right {out_*}
    top {pes_* cmd_* sts_*}
    bottom {clk_eq scan_* rst_n div_phase*}
  }
  set die [$block getDieArea]
  set bad {}
  set count 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set want ""
    dict for {side patterns} $sides {
      foreach pattern $patterns { if {[string match $pattern $name]} { set want $side } }
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
      lappend bad "$name has no pin"
      continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set at [expr {$x <= [$die xMin] + 100 ? "left" : $x >= [$die xMax] - 100 ? "right" : $y <= [$die yMin] + 100 ? "bottom" : "top"}]
    set layer [[$shape getTechLayer] getRoutingLevel]
    if {$at ne $want} { lappend bad "$name on the $at edge, not the $want" }
    if {$layer > 7} { lappend bad "$name on metal $layer" }
    incr count
  }
  verdict pins [expr {![llength $bad] && $count > 0}] [expr {[llength $bad] ? "[llength $bad] misplaced, first: [lindex $bad 0]" : "$count pins on their edges, on M7 or below"}]
}

check routing_layers {
  set bad {}
  foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    if {![regexp {^M(\d)-M(\d)$} $range -> low high] || $low < 1 || $high > 7 || $low > $high} { lappend bad "$kind layers $range" }
  }
  verdict routing_layers [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad {; }] : "signals on $signal_layers, clocks on $clock_layers"}]
}

# scan chains, traced through the placed netlist
check scan_chains {
  suppress_message STA 1212
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib.gz] { read_liberty $lib }
  foreach flavor {LVT RVT SLVT} { read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib }
  foreach macro $macro_masters { read_liberty $platform_dir/lib/NLDM/$macro.lib }
  read_sdc $::env(SDC)

  # loads of a net behind buffers and inverters
  proc scan_loads {net} {
    set found {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set cell [get_lib_cells */[[$inst getMaster] getName]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet]] }
        }
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
    foreach port [$net getBTerms] { lappend found [list port [$port getName]] }
    return $found
  }

  set on_chain {}
  set lengths {}
  set bad {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set clocks {}
    set length 0
    set last ""
    while {1} {
      if {$net eq "NULL"} { lappend bad "chain $chain is open after [expr {$length}] flops"; break }
      set next [lsearch -all -inline -index 0 [scan_loads $net] flop]
      set ports [lsearch -all -inline -index 0 [scan_loads $net] port]
      if {[lsearch -exact -index 1 $ports scan_out\[$chain\]] >= 0} break
      if {[llength $next] != 1} { lappend bad "chain $chain forks or ends after $length flops"; break }
      set inst [lindex $next 0 1]
      if {[dict exists $on_chain [$inst getName]]} { lappend bad "chain $chain loops at [$inst getName]"; break }
      dict set on_chain [$inst getName] $chain
      foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] { dict set clocks [get_name $clock] 1 }
      set last [$inst getName]
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    foreach pattern $scan_skip {
      if {$last ne "" && [string match $pattern $last]} { lappend bad "chain $chain ends on $last" }
    }
    if {[dict size $clocks] != 1} { lappend bad "chain $chain spans [dict size $clocks] clock domains ([dict keys $clocks])" }
    dict lappend lengths [lindex [dict keys $clocks] 0] $length
    lappend summary "$chain:[dict keys $clocks]:$length"
  }
  dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} { lappend bad "chains on $clock are unbalanced ($counts)" }
  }
  set missing 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} { incr missing }
    foreach pattern $scan_skip {
      if {[string match $pattern [$inst getName]] && [string match SDFH* $master]} { lappend bad "[$inst getName] is a scan flop" }
    }
  }
  if {$missing} { lappend bad "$missing scan flops on no chain" }
  verdict scan_chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "chain:clock:length [join $summary { }]"}]
}

finish
