# Hand-off netlist, SPEF and SDC read back in the timer at one corner
#   CHECK=constraints: the mode's SDC as written, against the final stage's slack in FINAL_LOG
#   CHECK=ports: port figures under the SDC that the Liberty model was written from
# sta -no_init -exit scripts/handoff_timing.tcl, with CHECK, CORNER (SS|FF), MODE, NETLIST, SPEF, SDC, OUT

set platform_dir $::env(PLATFORM_DIR)
source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# the kit's own Liberty warns of output timing groups
suppress_msg 1212

# libraries of this corner only
foreach flavor {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavor}_${corner}_nldm_2*.lib.gz] {
    if {![string match *250407* $lib]} { read_liberty $lib }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }

# netlist and wires
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} { fail "missing input $file" }
}
read_verilog $::env(NETLIST)
link_design rre
read_spef $::env(SPEF)

# Every net that drives a load must be annotated. Drivers without loads (spare SRAM outputs)
# may stay bare.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation report"
}
if {$partial} { fail "$partial drivers are partly annotated" }
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "NULL" || ![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
    incr bare
  }
}
if {$bare} { fail "$bare loaded nets have no parasitics" }
puts "annotation: every loaded net, $unannotated drivers without loads"

# constraints, on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Shift holds scan_en at 1, and with it the enable of the clock gates, through which this timer
# then passes no edge, so their registers would go untimed. The constant moves from the port to
# the scan flops' SE pins, and scan_en gets a zero input delay in its place.
if {$mode eq "shift"} {
  set scan_pins {}
  set gate_pins {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend gate_pins $pin } else { lappend scan_pins $pin }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_pins
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
  puts "constraints: scan_en held at 1 on [llength $scan_pins] scan flops, not on the clock gates"

  # scan_en does not move during shift, so the gates' checks on their test enables are not timed,
  # as in the layout's own shift timing that the final stage's slack comes from
  if {[llength $gate_pins]} { set_false_path -to $gate_pins }

  # scan_clk and clk_eq share no period, and their crossings are bounded by set_max_delay alone
  suppress_msg 1010
}
if {$mode eq "capture"} { suppress_msg 1010 }

# In shift and capture this timer's search for register clocks goes through the bypass muxes that
# scan_mode holds, and lists clk_eq as a second clock. Such a pin passes if its arrivals carry one clock. The
# spare flops have their clocks tied, so they are the only registers that may be unclocked.
with_output_to_variable gaps { check_setup -verbose }
set sections [regexp -all -inline -line {^Warning: .*$} $gaps]
set left {}
foreach section $sections {
  if {[regexp {unclocked register/latch pins} $section]} {
    set start [expr {[string first $section $gaps] + [string length $section]}]
    set spares 0
    foreach line [split [string range $gaps $start end] \n] {
      if {[regexp {^  (\S+)$} $line -> name]} {
        if {[string match spare_*/CLK $name]} { incr spares } else { lappend left "$name is unclocked" }
      } elseif {[string trim $line] ne ""} break
    }
    puts "constraints: $spares spare flop clock pins tied"
  } elseif {$mode in {shift capture} && [regexp {register/latch pins with multiple clocks} $section]} {
    set start [expr {[string first $section $gaps] + [string length $section]}]
    set pins {}
    foreach line [split [string range $gaps $start end] \n] {
      if {[regexp {^  (\S+)$} $line -> name]} { lappend pins $name } elseif {[string trim $line] ne ""} break
    }
    foreach name $pins {
      set clocks [llength [get_property [get_pins $name] clocks]]
      if {$clocks != 1} { lappend left "$name has arrivals of $clocks clocks" }
    }
    puts "constraints: [llength $pins] register pins listed with several clocks, [expr {[llength $pins] - [llength $left]}] with arrivals of one"
  } else {
    lappend left $section
  }
}
if {[llength $left] || ![llength $sections] && [string trim $gaps] ne ""} {
  puts $gaps
  fail "check_setup reports gaps in $::env(SDC): [lindex $left 0]"
}
puts "constraints: $::env(SDC) read, check_setup clean"

# Worst slack by clock in func, over all clocks in shift, beside the final stage's own figure.
# Where an input delay counts from a register's clock pin (-reference_pin, as the port budgets do),
# this timer credits the clock reconvergence pessimism of the path that the reference pin shares with
# the capturing register: the 5% early and late derates on the same buffers, from clk_eq through the
# divider and its bypass mux. Sign-off's timer does the same. The layout tool's timer credits it between
# registers but not from a reference pin, so its figure for such a path is that much lower. The
# comparison is therefore made like with like: the worst slack as the layout tool counts it is the
# worse of the worst path that starts at a register or macro, credit included, and the worst path that
# starts at an input port, credit left out; that must match the final stage's within 8 ps. The worst
# slack as sign-off counts it, credit included, must not be negative. Both are written down, with the
# credit on the worst port path.
# An output delay that counts from a register's clock pin is the other case. For the required time
# this timer takes the pin's late arrival and credits nothing, while the layout tool takes its early
# arrival and credits the clock path that the pin shares with the launching register. So where the
# worst path ends at an output port, its slack as the layout tool counts it is this timer's, less the
# reference pin's late less early arrival, plus the late less early arrival at the last pin that the
# two clock paths share. On the worst FF path of the 1.125 GHz scan exit revision (scan_out[7], from a
# clk_q register) that is 281.5 - 26.4 + 2.8 ps, against the layout tool's 257.9.
# The 8 ps covers the choice among a cell's state-dependent arcs (Liberty 'when' groups),
# which the two timers make differently with the same SPEF, slew and load: on the worst clk_eq path of
# the 1.25 GHz grade one AO33x2 arc read 68.7 ps in the layout tool and 63.4 ps here, 5.5 ps on the path.
# The layout does not time capture, so there the worst slack must only not be negative.
if {$::env(CHECK) eq "constraints"} {
  set final {}
  if {$mode ne "capture"} {
    set scene [dict get {func,SS slow func,FF fast shift,SS shift_slow shift,FF shift_fast} $mode,$corner]
    set file [open $::env(FINAL_LOG)]
    foreach line [split [read $file] \n] {
      if {[regexp {^scene: (\S+)\s+(\S+)\s+(setup|hold)\s+worst\s+(\S+) ps} $line -> name group check value] && $name eq $scene} {
        dict set final $group $check $value
      }
    }
    close $file
  }
  set inputs [all_inputs -no_clocks]

  # the reference pin of each output port's late output delay
  set references {}
  set file [open $::env(SDC)]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_output_delay .* -max .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} $line -> pin port]} {
      dict set references $port $pin
    }
  }
  close $file

  # clock network pins from a clock pin back to the clock port, along the inputs that carry a clock
  proc clock_path {pin} {
    set pins [list $pin]
    set current [get_pins $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [get_nets -of_objects $current]
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port]} { return [lappend pins [get_full_name $port]] }
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} { return $pins }
      lappend pins [get_full_name $driver]
      set next ""
      foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        if {[llength [get_property $input clocks]]} {
          set next $input
          break
        }
      }
      # A generated clock starts at its mux: go on from the clock pin of the divider register behind it.
      if {$next eq ""} {
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
          set behind $input
          for {set step 0} {$step < 8 && $next eq ""} {incr step} {
            set source [get_pins -quiet -of_objects [get_nets -of_objects $behind] -filter "direction == output"]
            if {[llength $source] != 1} break
            set cell_inputs [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"]
            foreach cell_input $cell_inputs {
              if {[llength [get_property $cell_input clocks]]} { set next $cell_input }
            }
            if {[llength $cell_inputs] != 1} break
            set behind [lindex $cell_inputs 0]
          }
          if {$next ne ""} break
        }
      }
      if {$next eq ""} { return $pins }
      lappend pins [get_full_name $next]
      set current $next
    }
    return $pins
  }

  proc spread {name} {
    set object [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    return [expr {[get_property $object arrival_max_rise] - [get_property $object arrival_min_rise]}]
  }

  # an output-ended path as the layout tool counts it: reference late less early, shared path credit
  proc output_shift {start end} {
    global references
    if {![dict exists $references $end]} { fail "no reference pin for output $end in $::env(SDC)" }
    set reference [dict get $references $end]
    set clock_pin ""
    foreach input [get_pins -of_objects [get_cells -of_objects [get_pins $start]] -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} { set clock_pin [get_full_name $input] }
    }
    if {$clock_pin eq ""} { fail "no clock pin on the register of $start" }
    set launch [clock_path $clock_pin]
    set common ""
    foreach pin [clock_path $reference] {
      if {$pin in $launch} {
        set common $pin
        break
      }
    }
    if {$common eq ""} { fail "the clock paths of $start and $reference share no pin" }
    return [list [spread $reference] $common [spread $common]]
  }
  # worst slack, and the start and end of its path, of a group's paths from some startpoints
  proc worst_path {delay options from} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$options {*}$from]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  set out [open $::env(OUT) w]
  puts $out "mode,corner,group,check,worst_ps,port_credit_ps,layout_view_ps,final_ps,difference_ps,tolerance_ps"
  set groups [expr {$mode eq "func" ? [lsort [lmap clock [all_clocks] { get_name $clock }]] : "all"}]
  set failed 0
  foreach group $groups {
    foreach {check delay} {setup max hold min} {
      set options [expr {$group eq "all" ? {} : [list -path_group $group]}]
      set worst [worst_path $delay $options {}]
      if {![llength $worst]} { fail "no $check paths in group $group" }
      set slack [lindex $worst 0]
      # the worst path from an input port with and without the credit, and the worst from a register
      set ::sta_crpr_enabled 0
      set port_bare [worst_path $delay $options [list -from $inputs]]
      set ::sta_crpr_enabled 1
      set port_credited [worst_path $delay $options [list -from $inputs]]
      set credit 0.0
      set layout_view $slack
      if {[llength $port_bare]} {
        set bare_slack [lindex $port_bare 0]
        if {[lrange $port_bare 1 2] eq [lrange $port_credited 1 2]} {
          set credit [expr {[lindex $port_credited 0] - $bare_slack}]
        }
        # the worst path that does not start at an input port, credit included
        set others [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack {*}$options]
        set register_slack {}
        foreach path $others {
          if {![llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
            set register_slack [get_property $path slack]
            break
          }
        }
        set layout_view [expr {$register_slack eq {} ? $bare_slack : min($bare_slack, $register_slack)}]
      }
      set end_port [get_ports -quiet [lindex $worst 2]]
      if {$check eq "setup" && [llength $end_port] && [get_property $end_port direction] eq "output"} {
        lassign [output_shift [lindex $worst 1] [lindex $worst 2]] reference_spread common common_spread
        set layout_view [expr {$slack - $reference_spread + $common_spread}]
        foreach path [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack {*}$options] {
          if {![llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]]} {
            set layout_view [expr {min($layout_view, [get_property $path slack])}]
            break
          }
        }
        puts [format "slack: %-6s %-5s ends at %s: reference late less early %.1f ps, shared to %s %.1f ps" \
          $group $check [lindex $worst 2] $reference_spread $common $common_spread]
      }
      if {$mode eq "capture"} {
        if {$slack < 0} { incr failed }
        puts $out [format "%s,%s,%s,%s,%.1f,%.1f,%.1f,,," $mode $corner $group $check $slack $credit $layout_view]
        puts [format "slack: %-6s %-5s worst %8.1f ps (port credit %5.1f), as the layout tool counts %8.1f ps, not timed by the layout" \
          $group $check $slack $credit $layout_view]
        continue
      }
      if {![dict exists $final $group $check]} { fail "no $scene $group $check line in $::env(FINAL_LOG)" }
      set flow [dict get $final $group $check]
      set difference [expr {$layout_view - $flow}]
      set tolerance 8.0
      if {abs($difference) > $tolerance || $slack < 0} { incr failed }
      puts $out [format "%s,%s,%s,%s,%.1f,%.1f,%.1f,%.1f,%+.1f,%.0f" $mode $corner $group $check $slack $credit $layout_view \
        $flow $difference $tolerance]
      puts [format "slack: %-6s %-5s worst %8.1f ps (port credit %5.1f), as the layout tool counts %8.1f ps, final stage %8.1f ps, %+6.1f ps (within %.0f)" \
        $group $check $slack $credit $layout_view $flow $difference $tolerance]
    }
  }
  close $out
  if {$failed} { fail "$failed worst slacks are negative or, counted as the layout tool does, differ from the final stage's by more than their tolerance" }
  exit 0
}

# Port figures, with every input at 0 and ideal edges, for each transition at the port. At an
# input, the setup and hold that the port needs against the clock pin's edge (recovery and removal
# count as setup and hold, as the model writes them), at an output the latest and earliest arrival
# after the launching edge. Each is the worst over every path through the port. scan_en is left
# out in shift, where it is a constant of the mode that the model carries no arc for. Point
# arrivals leave out the launching edge's offset, so the time inside the block is taken between
# the first and last points.
foreach clock [all_clocks] {
  if {[sta::time_sta_ui [lindex [$clock waveform] 0]] != 0.0} { fail "clock [get_name $clock] does not rise at 0" }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[llength [get_ports -quiet [get_full_name $source]]]} { lappend clock_ports [get_full_name $source] }
  }
}
set out [open $::env(OUT) w]
puts $out "port,direction,figure,value_ps,paths"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set direction [get_property [get_ports $port] direction]
  puts $out "$port,$direction,port,,"
  if {$port in $clock_ports || $mode in {shift capture} && $port eq "scan_en"} continue
  set figures {}
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      foreach delay {max min} {
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
          if {![$end is_check]} { fail "$port reaches [get_full_name [get_property $end endpoint]], which is no register check" }
          set points [get_property $end points]
          if {[get_full_name [get_property [lindex $points 0] pin]] ne $port} { fail "a path from $port starts elsewhere" }
          set inside [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set clock [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          set role [dict get {setup setup recovery setup hold hold removal hold} [$end check_role]]
          set value [expr {$delay eq "max" ? $inside - $clock + $margin : $clock - $inside + $margin}]
          dict lappend figures ${role}_$edge $value
        }
      }
    } else {
      foreach {figure delay} {late max early min} {
        set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1000000 \
          -endpoint_path_count 50 -unique_paths_to_endpoint]
        foreach end $ends {
          set start [get_full_name [get_property $end startpoint]]
          if {[llength [get_ports -quiet $start]]} { fail "$port is reached from the port $start without a register" }
          dict lappend figures ${figure}_$edge [get_property [lindex [get_property $end points] end] arrival]
        }
      }
    }
  }
  dict for {figure values} $figures {
    set value [expr {[string match early* $figure] ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
    puts $out [format "%s,%s,%s,%.2f,%d" $port $direction $figure $value [llength $values]]
  }
}
close $out
puts "ports: figures of [llength [get_ports *]] ports written to $::env(OUT)"
