name,figure,value
rre,bench_fill_cycles,62
rre,bench_sector_cycles,18432
rre,cell_area_um2,6687.25
rre,core_area_um2,54427.9
rre,die_area_um2,56589.2
rre,excepted_endpoints,16
rre,exceptions,10
rre,hold_slack_ns,0.008294
rre,max_delays_ns,0.889
rre,period_ns,0.889
rre,power_mw,122.214
rre,setup_slack_ns,0.078653
rre,synth_cells,37479
rre,timed_endpoints,36576
rre,wire_length_um,456465
