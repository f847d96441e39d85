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
rre-1g25,bench_fill_cycles,62
rre-1g25,bench_sector_cycles,18432
rre-1g25,cell_area_um2,6724.15
rre-1g25,core_area_um2,54427.9
rre-1g25,die_area_um2,56589.2
rre-1g25,excepted_endpoints,16
rre-1g25,exceptions,10
rre-1g25,hold_slack_ns,0.009116
rre-1g25,max_delays_ns,0.8
rre-1g25,period_ns,0.8
rre-1g25,power_mw,127.407
rre-1g25,setup_slack_ns,0.052628
rre-1g25,synth_cells,37968
rre-1g25,timed_endpoints,36576
rre-1g25,wire_length_um,470144
