# Synthesis of rre with gatesyn; the make include passes its settings through the environment.

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries at SS: LVT first, since it sets the units; macros last
set lib_dir $platform/lib/NLDM
set libs {}
foreach flavor {LVT RVT SLVT} {
  lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavor}_SS_nldm_2*.lib.gz]]
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) { lappend libs $lib_dir/$macro.lib }
read_liberty $libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
foreach macro $::env(MACROS) { read_lef $platform/lef/$macro.lef }

# Flops are LVT. DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
set_dont_use [concat $::env(DONT_USE) {DFFHQx4_* SDF* ICG* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL D?L*_ASAP7_75t_R D?L*_ASAP7_75t_SL}]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers keep their names, places and polarity, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# RTL_DEFINES: NAME=VALUE words, such as a derivative's power gates
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) { lappend defines -define $define }
}
read_rtl -top $::env(TOP) -ignore_assertions {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# cells placed by hand in the RTL (clock gates, clock muxes, buffers) stay as written
set placed [get_cells -hierarchical -quiet -filter {ref_name =~ *_ASAP7_75t_*}]
if {[llength $placed]} { set_dont_touch $placed }

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/rre.v

# references and jobs for the equivalence checks, which run one folder above
write_reference -findings $out/reference.found $out/reference.v
set folder [file tail $out]
# An x, an undriven net or a full or parallel case in the RTL lets the netlist pick a value.
set findings [open $out/reference.found]
set golden_x free
foreach line [split [read $findings] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $findings

proc write_job {path reference netlist report settings} {
  set job [open $path w]
  puts $job "input_paths:"
  puts $job "  - \['$reference', '$reference.boxes'\]"
  puts $job "  - \['$netlist', '$reference.boxes'\]"
  puts $job "verilog_design1_top: '$::env(TOP)'"
  puts $job "verilog_design2_top: '$::env(TOP)'"
  puts $job "liberty_files: \[[join [lmap lib $::libs { format '%s' $lib }] {, }]\]"
  puts $job "mode: replace"
  puts $job "golden_x: $::golden_x"
  puts $job "coarse_cells: true"
  puts $job "clock: \['clk_eq', 'scan_clk'\]"
  puts $job "reset: {rst_n: 0}"
  puts $job "reset_cycles: 4"
  puts $job "control_rule: off"
  foreach line $settings { puts $job $line }
  puts $job "hints: \['$::folder/stages'\]"
  puts $job "report_json: '$report'"
  puts $job "threads: $::env(THREADS)"
  puts $job "budget_wall_s: 300"
  close $job
}

# synthesized netlist
write_job $out/equivalence.yml $folder/reference.v $folder/rre.v $folder/equivalence.json {}

# Placed netlist, compared in equivalence/ with a reference of its own, and both without scan_out.
# The chains drive scan_out in the placed netlist while the RTL ties it low. Only scan_mode and
# scan_en are held low. The functional constraints hold scan_clk and scan_in too, but these stay
# free so that the proof covers them.
write_job $out/equivalence_placed.yml equivalence/reference.v equivalence/4_place.v equivalence/placed.json \
  {"constants: {scan_mode: 0, scan_en: 0}"}
