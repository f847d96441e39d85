# Libraries, layout views and corners shared by every stage

set_thread_count $::env(THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }

# slow corner for setup, fast for hold
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavor}_${code}_nldm_2*.lib.gz] {
      if {[string match *250407* $lib]} continue
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
  }
  foreach macro $macro_masters { read_liberty -corner $corner $lib_dir/$macro.lib }
}
