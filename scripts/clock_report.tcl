# Clock insertion delay and skew of one layout at one corner, read from its DEF.
# Run from the project's root by scripts/clock_report.py: DEF=.. CORNER=slow|fast WIRES=placed|routed SINKS=..csv

set platform_dir $::env(PLATFORM_DIR)
source flow/settings.tcl
set code [dict get {slow SS fast FF} $::env(CORNER)]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
foreach flavor {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavor}_${code}_nldm_2*.lib.gz] {
    if {![string match *250407* $lib]} { read_liberty $lib }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
}
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc constraints/rre_func.sdc
set_propagated_clock [all_clocks]

# wires: estimated as the tree stage did, or extracted from the routed metal
if {$::env(WIRES) eq "routed"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SINKS).spef
  read_spef $::env(SINKS).spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Registers on the net of the clk_eq input buffer are the dividers, which start the divided
# clocks at the root. They are no sinks of a tree and are reported apart.
set input_pin [get_pins -of_objects [get_nets clk_eq] -filter "direction == input"]
if {[llength $input_pin] != 1} {
  puts "missing port: clk_eq drives [llength $input_pin] pins, not one input buffer"
  exit 1
}
set port_arrival [get_property $input_pin arrival_max_rise]
set input_buffer [get_cells -of_objects $input_pin]
set root_net [get_nets -of_objects [get_pins -of_objects $input_buffer -filter "direction == output"]]
set register_clocks {}
foreach pin [all_registers -clock_pins] { dict set register_clocks [get_full_name $pin] 1 }
set root_registers {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  if {[dict exists $register_clocks [get_full_name $pin]]} { dict set root_registers [get_full_name $pin] 1 }
}
puts [format "section port clk_eq driver and pin wire %.1f" $port_arrival]

set sinks [open $::env(SINKS) w]
puts $sinks "clock,corner,pin,insertion_ps"
set latency {}
foreach clock {clk_eq clk_h clk_q} {
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set time [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
    if {[dict exists $root_registers $name]} {
      puts [format "root %s %s %.1f" $clock $name $time]
      continue
    }
    dict set latency $clock $name $time
    lappend times $time
    puts $sinks [format "%s,%s,%s,%.1f" $clock $::env(CORNER) $name $time]
  }
  if {![llength $times]} {
    puts "missing $clock: no sinks"
    continue
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "section insertion %s sinks %d min %.1f mean %.1f max %.1f skew %.1f" $clock [llength $times] \
    [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Registers on the falling clk_eq edge (the scan exit register of the scan exit revision) belong to
# no tree's skew group. Their insertion counts from the pin's falling edge.
set fall_port [get_property $input_pin arrival_max_fall]
foreach pin [all_registers -clock clk_eq -fall_clock clk_eq -clock_pins] {
  set name [get_full_name $pin]
  set time [expr {[get_property $pin arrival_max_rise] - $fall_port}]
  puts [format "fall_sink clk_eq %s %.1f" $name $time]
  puts $sinks [format "clk_eq_fall,%s,%s,%.1f" $::env(CORNER) $name $time]
}
close $sinks

# every register pair of each crossing: the launch latency less the capture latency
proc clock_pin_of {cell clock} {
  upvar latency latency
  if {![llength $cell]} { return "" }
  foreach pin [get_pins -of_objects $cell] {
    if {[dict exists $latency $clock [get_full_name $pin]]} { return [get_full_name $pin] }
  }
  return ""
}

foreach {launch capture} {clk_eq clk_h clk_h clk_eq clk_eq clk_q clk_q clk_eq} {
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set pairs 0
  set worst ""
  foreach end $ends {
    set end_pin [get_property $end endpoint]
    if {[llength [get_ports -quiet [get_full_name $end_pin]]]} continue
    set capture_pin [clock_pin_of [get_cells -of_objects $end_pin] $capture]
    if {$capture_pin eq ""} continue
    foreach start [get_fanin -to $end_pin -startpoints_only -flat] {
      set launch_pin [clock_pin_of [get_cells -quiet -of_objects $start] $launch]
      if {$launch_pin eq ""} continue
      set skew [expr {[dict get $latency $launch $launch_pin] - [dict get $latency $capture $capture_pin]}]
      incr pairs
      if {$worst eq "" || abs($skew) > abs($worst)} {
        set worst $skew
        set worst_pair "$launch_pin $capture_pin"
      }
    }
  }
  if {!$pairs} {
    puts "missing crossing $launch $capture: no register pairs"
    continue
  }
  puts [format "section crossing %s %s endpoints %d pairs %d worst %.1f between %s" $launch $capture [llength $ends] $pairs $worst $worst_pair]
}

# Clock gates. A gate's latch captures its enable on the gate's own clock, so a path from another
# clock into the enable (ENA) is a crossing whose capture point is the gate's clock pin. The test
# enable (SE) comes from scan_en, which func holds by case analysis, and is left out.
set functional_clocks {clk_eq clk_h clk_q}
set gate_pairs {}
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
puts "section gates [llength $gates]"
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set gate_clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set enable_pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set arriving {}
  foreach clock [get_property $gate_clock_pin clocks] {
    if {[get_name $clock] in $functional_clocks} { lappend arriving [get_name $clock] }
  }
  if {![llength $arriving]} {
    puts "gate_off $gate_name: no functional clock at its clock pin"
    continue
  }
  if {[llength $arriving] > 1} {
    puts "missing gate clock: $gate_name has [join $arriving {, }] at its clock pin"
    continue
  }
  set capture [lindex $arriving 0]
  set capture_time [expr {[get_property $gate_clock_pin arrival_max_rise] - $port_arrival}]

  # launch registers of the enable's cone, by the tree that clocks them
  set same 0
  set ports 0
  foreach start [get_fanin -to $enable_pin -startpoints_only -flat] {
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      incr ports
      continue
    }
    set cell [get_cells -quiet -of_objects $start]
    set launch ""
    foreach clock $functional_clocks {
      set launch_pin [clock_pin_of $cell $clock]
      if {$launch_pin ne ""} {
        set launch $clock
        break
      }
    }
    if {$launch eq ""} {
      puts "missing gate launch: [get_full_name $start] into $gate_name is on no tree"
    } elseif {$launch eq $capture} {
      incr same
    } else {
      set skew [expr {[dict get $latency $launch $launch_pin] - $capture_time}]
      puts [format "gate_pair %s %s %s %s %.1f" $launch $capture $launch_pin [get_full_name $gate_clock_pin] $skew]
      dict lappend gate_pairs "$launch $capture" [list $skew $launch_pin [get_full_name $gate_clock_pin] $gate_name]
    }
  }
  puts [format "gate %s clock %s insertion %.1f same %d ports %d" $gate_name $capture $capture_time $same $ports]
}

# every crossing's gate pairs; a pair between clk_h and clk_q is reported too, as the plan has none
set planned {{clk_eq clk_h} {clk_h clk_eq} {clk_eq clk_q} {clk_q clk_eq}}
foreach launch $functional_clocks {
  foreach capture $functional_clocks {
    if {$launch eq $capture} continue
    if {![dict exists $gate_pairs "$launch $capture"]} {
      if {"$launch $capture" in $planned} { puts "section gate_crossing $launch $capture gates 0 pairs 0 worst none" }
      continue
    }
    set pairs [dict get $gate_pairs "$launch $capture"]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap pair $pairs {list [expr {abs([lindex $pair 0])}] {*}$pair}]] 0]
    set gate_count [llength [lsort -unique [lmap pair $pairs {lindex $pair 3}]]]
    puts [format "section gate_crossing %s %s gates %d pairs %d worst %.1f between %s %s" $launch $capture $gate_count \
      [llength $pairs] [lindex $worst 1] [lindex $worst 2] [lindex $worst 3]]
  }
}

# divider paths to and from the tree, for the record
foreach name [dict keys $root_registers] {
  set cell [get_cells -of_objects [get_pins $name]]
  set worst [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay min -group_path_count 1]
  if {[llength $worst]} { puts [format "root_path %s hold slack %.1f" $name [get_property [lindex $worst 0] slack]] }
}
# falling-edge registers: their paths to the tree registers, which the skew target does not cover
foreach pin [all_registers -clock clk_eq -fall_clock clk_eq -clock_pins] {
  set cell [get_cells -of_objects $pin]
  foreach {kind delay} {setup max hold min} {
    set worst [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay $delay -group_path_count 1]
    if {[llength $worst]} {
      puts [format "fall_path %s %s to %s slack %.1f" [get_full_name $pin] $kind [get_full_name [get_property [lindex $worst 0] endpoint]] \
        [get_property [lindex $worst 0] slack]]
    }
  }
}
puts "section end"
