# Worst setup and hold of a functional ECO's new register paths: those that end at its new and
# changed registers or start at its new ones, on sign-off's parasitics, one corner and mode a session.
#   DEF=.. SPEF=.. SDC=.. CORNER=SS|FF CONES=cones.tcl OUT=.. openroad -no_init -exit scripts/eco_paths.tcl

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set ::env(PLATFORM_DIR) $platform_dir
source flow/settings.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(CORNER)
if {$corner ni {SS FF}} { fail "unknown corner $corner" }
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavor $vt_flavors { lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $macro_masters { lappend lefs $platform_dir/lef/$macro.lef }
set libs {}
foreach flavor $vt_flavors {
  set vt ${flavor}VT
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters { lappend libs $lib_dir/$macro.lib }
foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC) $::env(CONES) {*}$lefs {*}$libs] {
  if {![file readable $file]} { fail "missing input $file" }
}

suppress_message STA 1212
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SPEF)} message]} { fail "cannot read $::env(SPEF): $message" }

# registers from the ECO's cone list (cones.tcl), by the layout's names
source $::env(CONES)
set names {}
foreach name $eco_new_registers { dict set names $name new }
foreach {name base} $eco_changed_registers { dict set names $base changed }
if {![llength $eco_new_registers] || ![llength $eco_changed_registers]} { fail "$::env(CONES) lists no new or no changed registers" }
set ends {}
set starts {}
dict for {name kind} $names {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
  if {![llength $pin]} { fail "register $name has no D pin in the layout" }
  lappend ends {*}$pin
  if {$kind eq "new"} { lappend starts {*}[get_pins "[string map {[ \\[ ] \\]} $name]/CLK"] }
}

set report [open $::env(OUT) w]
set mode [file rootname [file tail $::env(SDC)]]
foreach {delay kind} {max setup min hold} {
  # each search frees the paths of the one before, so every path is read at once
  # Ports are left out: this session times them against ideal budgets, while sign-off sets them
  # against each domain's mean clock arrival.
  foreach {what from to} [list "to the new and changed registers" [all_registers -clock_pins] $ends \
      "from the new registers" $starts [all_registers -data_pins]] {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { fail "no $kind path $what" }
    set path [lindex $paths 0]
    puts $report [format "%s %s %s %-33s %8.1f ps  %s -> %s" $corner $mode $kind $what [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
puts "eco_paths: [dict size $names] registers, report in $::env(OUT)"
