# Liberty model of the final layout for one mode at one corner

source flow/settings.tcl
set code $::env(CORNER)

# One corner per session, since a session with both gives the fast model slow clock-to-output delays.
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
read_db $::env(IN).odb
read_spef $::env(SPEF)

# The constraints come without set_driving_cell, because the model would carry the clock
# driver's delay in every arc and the top adds its own.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name rre_$::env(MODE)_$code -cell_name rre $::env(LIB)
