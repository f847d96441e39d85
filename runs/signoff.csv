name,figure,value
rre,bench_fill_cycles,62
rre,bench_sector_cycles,18432
rre,cell_area_um2,6666.25
rre,core_area_um2,54427.9
rre,die_area_um2,56589.2
rre,excepted_endpoints,10
rre,exceptions,10
rre,hold_slack_ns,0.007915
rre,max_delays_ns,0.889
rre,period_ns,0.889
rre,power_mw,121.963
rre,setup_slack_ns,0.029708
rre,synth_cells,37085
rre,timed_endpoints,36583
rre,wire_length_um,460506
rre-1g25,bench_fill_cycles,62
rre-1g25,bench_sector_cycles,18432
rre-1g25,cell_area_um2,6856.29
rre-1g25,core_area_um2,54427.9
rre-1g25,die_area_um2,56589.2
rre-1g25,excepted_endpoints,10
rre-1g25,exceptions,10
rre-1g25,hold_slack_ns,0.008262
rre-1g25,max_delays_ns,0.8
rre-1g25,period_ns,0.8
rre-1g25,power_mw,127.331
rre-1g25,setup_slack_ns,0.059361
rre-1g25,synth_cells,38638
rre-1g25,timed_endpoints,36583
rre-1g25,wire_length_um,466830
rre-1g25-scan-exit,bench_fill_cycles,62
rre-1g25-scan-exit,bench_sector_cycles,18432
rre-1g25-scan-exit,cell_area_um2,6856.29
rre-1g25-scan-exit,core_area_um2,54427.9
rre-1g25-scan-exit,die_area_um2,56589.2
rre-1g25-scan-exit,excepted_endpoints,22
rre-1g25-scan-exit,exceptions,10
rre-1g25-scan-exit,hold_slack_ns,0.008258
rre-1g25-scan-exit,max_delays_ns,0.8
rre-1g25-scan-exit,period_ns,0.8
rre-1g25-scan-exit,power_mw,127.334
rre-1g25-scan-exit,setup_slack_ns,0.0581
rre-1g25-scan-exit,synth_cells,38560
rre-1g25-scan-exit,timed_endpoints,36589
rre-1g25-scan-exit,wire_length_um,466849
rre-compact,bench_fill_cycles,62
rre-compact,bench_sector_cycles,18432
rre-compact,cell_area_um2,6304.2
rre-compact,core_area_um2,43145.1
rre-compact,die_area_um2,45072
rre-compact,excepted_endpoints,28
rre-compact,exceptions,10
rre-compact,hold_slack_ns,0.009164
rre-compact,max_delays_ns,0.889
rre-compact,period_ns,0.889
rre-compact,power_mw,88.9746
rre-compact,setup_slack_ns,0.039299
rre-compact,synth_cells,31234
rre-compact,timed_endpoints,36636
rre-compact,wire_length_um,483203
rre-m128,bench_fill_cycles,62
rre-m128,bench_sector_cycles,18432
rre-m128,cell_area_um2,6270.61
rre-m128,core_area_um2,43145.1
rre-m128,die_area_um2,45072
rre-m128,excepted_endpoints,28
rre-m128,exceptions,10
rre-m128,hold_slack_ns,0.007915
rre-m128,max_delays_ns,0.889
rre-m128,period_ns,0.889
rre-m128,power_mw,90.277
rre-m128,setup_slack_ns,0.055956
rre-m128,synth_cells,31316
rre-m128,timed_endpoints,36832
rre-m128,wire_length_um,497214
rre-m128-1g25,bench_fill_cycles,62
rre-m128-1g25,bench_sector_cycles,18432
rre-m128-1g25,cell_area_um2,6538.55
rre-m128-1g25,core_area_um2,43145.1
rre-m128-1g25,die_area_um2,45072
rre-m128-1g25,excepted_endpoints,22
rre-m128-1g25,exceptions,10
rre-m128-1g25,hold_slack_ns,0.009655
rre-m128-1g25,max_delays_ns,0.8
rre-m128-1g25,period_ns,0.8
rre-m128-1g25,power_mw,100.6
rre-m128-1g25,setup_slack_ns,0.044796
rre-m128-1g25,synth_cells,32494
rre-m128-1g25,timed_endpoints,36765
rre-m128-1g25,wire_length_um,495808
rre-m128-1g25-rails,bench_fill_cycles,62
rre-m128-1g25-rails,bench_sector_cycles,18432
rre-m128-1g25-rails,cell_area_um2,6525.79
rre-m128-1g25-rails,core_area_um2,43145.1
rre-m128-1g25-rails,die_area_um2,45072
rre-m128-1g25-rails,excepted_endpoints,28
rre-m128-1g25-rails,exceptions,10
rre-m128-1g25-rails,hold_slack_ns,0.008518
rre-m128-1g25-rails,max_delays_ns,0.8
rre-m128-1g25-rails,period_ns,0.8
rre-m128-1g25-rails,power_mw,100.229
rre-m128-1g25-rails,setup_slack_ns,0.045944
rre-m128-1g25-rails,synth_cells,32772
rre-m128-1g25-rails,timed_endpoints,36924
rre-m128-1g25-rails,wire_length_um,524059
rre-m128-rails,bench_fill_cycles,62
rre-m128-rails,bench_sector_cycles,18432
rre-m128-rails,cell_area_um2,6298.06
rre-m128-rails,core_area_um2,43145.1
rre-m128-rails,die_area_um2,45072
rre-m128-rails,excepted_endpoints,28
rre-m128-rails,exceptions,10
rre-m128-rails,hold_slack_ns,0.008052
rre-m128-rails,max_delays_ns,0.889
rre-m128-rails,period_ns,0.889
rre-m128-rails,power_mw,90.329
rre-m128-rails,setup_slack_ns,0.056118
rre-m128-rails,synth_cells,31494
rre-m128-rails,timed_endpoints,36924
rre-m128-rails,wire_length_um,499724
rre-m128b,bench_fill_cycles,62
rre-m128b,bench_sector_cycles,18432
rre-m128b,cell_area_um2,6486.47
rre-m128b,core_area_um2,43145.1
rre-m128b,die_area_um2,45072
rre-m128b,excepted_endpoints,44
rre-m128b,exceptions,16
rre-m128b,hold_slack_ns,0.009148
rre-m128b,max_delays_ns,0.889
rre-m128b,period_ns,0.889
rre-m128b,power_mw,90.7024
rre-m128b,setup_slack_ns,0.064004
rre-m128b,synth_cells,31451
rre-m128b,timed_endpoints,55252
rre-m128b,wire_length_um,517335
rre-m128b-1g25,bench_fill_cycles,62
rre-m128b-1g25,bench_sector_cycles,18432
rre-m128b-1g25,cell_area_um2,6538.21
rre-m128b-1g25,core_area_um2,43145.1
rre-m128b-1g25,die_area_um2,45072
rre-m128b-1g25,excepted_endpoints,44
rre-m128b-1g25,exceptions,16
rre-m128b-1g25,hold_slack_ns,0.006272
rre-m128b-1g25,max_delays_ns,0.8
rre-m128b-1g25,period_ns,0.8
rre-m128b-1g25,power_mw,100.394
rre-m128b-1g25,setup_slack_ns,0.039837
rre-m128b-1g25,synth_cells,32399
rre-m128b-1g25,timed_endpoints,55252
rre-m128b-1g25,wire_length_um,517225
rre-scan-exit,bench_fill_cycles,62
rre-scan-exit,bench_sector_cycles,18432
rre-scan-exit,cell_area_um2,6666.25
rre-scan-exit,core_area_um2,54427.9
rre-scan-exit,die_area_um2,56589.2
rre-scan-exit,excepted_endpoints,22
rre-scan-exit,exceptions,10
rre-scan-exit,hold_slack_ns,0.007915
rre-scan-exit,max_delays_ns,0.889
rre-scan-exit,period_ns,0.889
rre-scan-exit,power_mw,121.967
rre-scan-exit,setup_slack_ns,0.029708
rre-scan-exit,synth_cells,37000
rre-scan-exit,timed_endpoints,36589
rre-scan-exit,wire_length_um,460532
