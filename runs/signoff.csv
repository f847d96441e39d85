name,figure,value
rre,bench_fill_cycles,62
rre,bench_sector_cycles,18432
rre,cell_area_um2,6737.13
rre,core_area_um2,54430.2
rre,die_area_um2,56586.9
rre,excepted_endpoints,16
rre,exceptions,10
rre,hold_slack_ns,0.008472
rre,max_delays_ns,0.889
rre,period_ns,0.889
rre,power_mw,122.664
rre,setup_slack_ns,0.032863
rre,synth_cells,37479
rre,timed_endpoints,36576
rre,wire_length_um,770640
