# Liberty model of the block read back in the timer and held to the routed port figures
# sta -no_init -exit scripts/handoff_model.tcl, with LIB, SDC (the mode's), PORTS (figures of
# handoff_timing.tcl), OUT, WORK

# The model may lean to the safe side by up to 25 ps, and to the unsafe side only by 5 ps, about
# what the layout tool's timer and this one differ by on one routed path.
set optimistic_ps 5.0
set pessimistic_ps 25.0

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [list $::env(LIB) $::env(PORTS) $::env(SDC)] {
  if {![file readable $file]} { fail "missing input $file" }
}
read_liberty $::env(LIB)
set cells [get_lib_cells -quiet */rre]
if {[llength $cells] != 1} { fail "$::env(LIB) holds [llength $cells] cells named rre" }
set cell [lindex $cells 0]

# routed figures and the netlist's ports
set expected {}
set directions {}
set file [open $::env(PORTS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] port direction figure value
  if {$figure eq "port"} {
    dict set directions $port $direction
  } else {
    dict set expected $port $figure $value
  }
}
close $file

# the model's pins against the netlist's ports, name and direction
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_full_name $pin]
  if {[$pin is_bus] || [get_property $pin direction] ni {input output}} continue
  dict set pins $name [get_property $pin direction]
}
set problems {}
dict for {port direction} $directions {
  if {![dict exists $pins $port]} {
    lappend problems "port $port has no pin in the model"
  } elseif {[dict get $pins $port] ne $direction} {
    lappend problems "pin $port is [dict get $pins $port] in the model, $direction in the netlist"
  }
}
dict for {pin direction} $pins {
  if {![dict exists $directions $pin]} { lappend problems "pin $pin of the model is no port of the netlist" }
}
if {[llength $problems]} { fail "[llength $problems] pin mismatches, first: [lindex $problems 0]" }
puts "pins: [dict size $pins] pins, equal to the netlist's ports in name and direction"

# The model is timed as an instance, with ideal input edges and the block's 5 fF on every output,
# so that its tables are read where the routed figures were taken. Bits of a bus become one port.
set ports {}
set bits {}
dict for {pin direction} $pins {
  set name $pin
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> name bit]} { dict lappend bits $name $bit }
  dict set ports $name $direction
}
set wrapper [file join $::env(WORK) [file rootname [file tail $::env(LIB)]]_top.v]
set text [open $wrapper w]
puts $text "module rre_model_top ([join [dict keys $ports] {, }]);"
dict for {name direction} $ports {
  set range [expr {[dict exists $bits $name] ? "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] " : ""}]
  puts $text "  $direction $range$name;"
}
puts $text "  rre u_block ([join [lmap name [dict keys $ports] { format ".%s(%s)" $name $name }] {, }]);"
puts $text "endmodule"
close $text
read_verilog $wrapper
link_design rre_model_top
set_load 5 [all_outputs]

# The clock-to-output arcs leave out on-chip variation, which the top applies to them as to its
# own cells, so the model is timed under the mode's global derates. Check arcs take no derate.
set derates 0
set file [open $::env(SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s+-(cell|net)_delay\s*$} $line]} {
    eval $line
    incr derates
  }
}
close $file
if {$derates != 4} { fail "$::env(SDC) gives $derates of the four global derates" }

# clock pins of the model, each with its own clock at the pin, and outputs timed against them
set model_clocks {}
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_block]]] {
  if {[$edge role] in {setup hold "Reg Clk to Q"}} {
    set pin [lindex [split [get_full_name [get_property $edge from_pin]] /] end]
    if {$pin ni $model_clocks} { lappend model_clocks $pin }
  }
}
foreach clock $model_clocks {
  create_clock -name $clock -period 10000 [get_ports $clock]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_propagated_clock [all_clocks]

# Arcs of each pin at rising and falling data: setup and hold at inputs, clock to output at
# outputs, where a late and an early group give the two figures.
set table {}
set failed 0
set compared 0
dict for {pin direction} $pins {
  set found {}
  set clocks {}
  foreach edge [get_timing_edges -to [get_pins u_block/$pin]] {
    set role [$edge role]
    if {$role in {wire period width}} continue
    set transitions [lsort -unique [lmap arc [$edge timing_arcs] { $arc to_edge_name }]]
    if {$direction eq "input" && $role in {setup hold}} {
      foreach transition $transitions { dict lappend found ${role}_$transition [get_property $edge delay_max_$transition] }
    } elseif {$direction eq "output" && $role eq "Reg Clk to Q"} {
      foreach transition $transitions {
        foreach {figure delay} {late max early min} {
          foreach end [find_timing_paths -${transition}_to [get_ports $pin] -path_delay $delay -group_path_count 100 -endpoint_path_count 100] {
            dict lappend found ${figure}_$transition [get_property [lindex [get_property $end points] end] arrival]
          }
        }
      }
    } else {
      lappend table [list $pin $role "" "" "" "" FAIL]
      incr failed
      continue
    }
    set clock [lindex [split [get_full_name [get_property $edge from_pin]] /] end]
    if {$clock ni $clocks} { lappend clocks $clock }
  }
  set figures [lsort -unique [concat [dict keys $found] [dict keys [expr {[dict exists $expected $pin] ? [dict get $expected $pin] : {}}]]]]
  foreach figure $figures {
    set routed [expr {[dict exists $expected $pin $figure] ? [dict get $expected $pin $figure] : ""}]
    set model ""
    if {[dict exists $found $figure]} {
      set values [dict get $found $figure]
      set model [expr {[string match early* $figure] ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
    }
    if {$routed eq "" || $model eq ""} {
      lappend table [list $pin $figure [join $clocks " "] [expr {$routed eq "" ? "none" : $routed}] [expr {$model eq "" ? "none" : $model}] "" FAIL]
      incr failed
      continue
    }
    incr compared
    set difference [expr {$model - $routed}]
    set optimism [expr {[string match early* $figure] ? $difference : -$difference}]
    set verdict [expr {$optimism <= $optimistic_ps && -$optimism <= $pessimistic_ps ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr failed }
    lappend table [list $pin $figure [join $clocks " "] [format %.1f $routed] [format %.1f $model] [format %+.1f $difference] $verdict]
  }
}

set out [open $::env(OUT) w]
puts $out "pin,figure,clock,routed_ps,model_ps,difference_ps,verdict"
foreach row $table { puts $out [join $row ,] }
close $out

# largest difference of each figure
foreach figure {setup hold late early} {
  set count 0
  set worst ""
  foreach row $table {
    if {![string match ${figure}_* [lindex $row 1]] || [lindex $row 5] eq ""} continue
    incr count
    if {$worst eq "" || abs([lindex $row 5]) > abs([lindex $worst 5])} { set worst $row }
  }
  if {!$count} continue
  puts [format "%s: %d figures, largest difference %s ps at %s %s (routed %s, model %s)" $figure $count \
    [lindex $worst 5] [lindex $worst 0] [lindex $worst 1] [lindex $worst 3] [lindex $worst 4]]
}
puts "model: $compared figures compared, $failed unmatched or more than $optimistic_ps ps optimistic or $pessimistic_ps ps pessimistic"
if {$failed} {
  foreach row [lrange [lsearch -all -inline -index 6 $table FAIL] 0 9] { puts "FAIL [join $row { }]" }
  exit 1
}
