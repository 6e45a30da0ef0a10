name,figure,value
sod_array,bench_latency_cycles,66
sod_array,bench_symbols_per_cycle,32
sod_array,cell_area_um2,2768.64
sod_array,core_area_um2,102352
sod_array,die_area_um2,105396
sod_array,excepted_endpoints,720
sod_array,exceptions,30
sod_array,hold_slack_ns,0.006097
sod_array,max_delays_ns,9.952
sod_array,period_ns,0.952
sod_array,power_mw,89.1254
sod_array,setup_slack_ns,0.127626
sod_array,synth_cells,16892
sod_array,throughput_gbd,33.6134
sod_array,timed_endpoints,32782
sod_array,wire_length_um,186235
sod_array_1200,bench_latency_cycles,66
sod_array_1200,bench_symbols_per_cycle,32
sod_array_1200,cell_area_um2,2827.41
sod_array_1200,core_area_um2,102352
sod_array_1200,die_area_um2,105396
sod_array_1200,excepted_endpoints,720
sod_array_1200,exceptions,30
sod_array_1200,hold_slack_ns,0.006499
sod_array_1200,max_delays_ns,9.833
sod_array_1200,period_ns,0.833
sod_array_1200,power_mw,96.8515
sod_array_1200,setup_slack_ns,0.048276
sod_array_1200,synth_cells,17050
sod_array_1200,throughput_gbd,38.4154
sod_array_1200,timed_endpoints,32782
sod_array_1200,wire_length_um,187157
sod_array_eco,bench_latency_cycles,66
sod_array_eco,bench_symbols_per_cycle,32
sod_array_eco,cell_area_um2,2768.64
sod_array_eco,core_area_um2,102352
sod_array_eco,die_area_um2,105396
sod_array_eco,excepted_endpoints,720
sod_array_eco,exceptions,30
sod_array_eco,hold_slack_ns,0.006097
sod_array_eco,max_delays_ns,9.952
sod_array_eco,period_ns,0.952
sod_array_eco,power_mw,89.3364
sod_array_eco,setup_slack_ns,0.127626
sod_array_eco,synth_cells,16892
sod_array_eco,throughput_gbd,33.6134
sod_array_eco,timed_endpoints,32782
sod_array_eco,wire_length_um,186235
sod_tile,bench_latency_cycles,66
sod_tile,bench_symbols_per_cycle,32
sod_tile,cell_area_um2,3609.45
sod_tile,core_area_um2,5484.24
sod_tile,die_area_um2,5719.38
sod_tile,excepted_endpoints,0
sod_tile,exceptions,2
sod_tile,hold_slack_ns,0.005693
sod_tile,period_ns,0.952
sod_tile,power_mw,5.29928
sod_tile,setup_slack_ns,0.056727
sod_tile,synth_cells,20754
sod_tile,timed_endpoints,21052
sod_tile,wire_length_um,135997
sod_tile_1200,bench_latency_cycles,66
sod_tile_1200,bench_symbols_per_cycle,32
sod_tile_1200,cell_area_um2,3649.17
sod_tile_1200,core_area_um2,5484.24
sod_tile_1200,die_area_um2,5719.38
sod_tile_1200,excepted_endpoints,0
sod_tile_1200,exceptions,2
sod_tile_1200,hold_slack_ns,0.003835
sod_tile_1200,period_ns,0.833
sod_tile_1200,power_mw,5.76151
sod_tile_1200,setup_slack_ns,0.045366
sod_tile_1200,synth_cells,21090
sod_tile_1200,timed_endpoints,21052
sod_tile_1200,wire_length_um,138925
sod_tile_eco,bench_latency_cycles,66
sod_tile_eco,bench_symbols_per_cycle,32
sod_tile_eco,cell_area_um2,3614.09
sod_tile_eco,core_area_um2,5484.24
sod_tile_eco,die_area_um2,5719.38
sod_tile_eco,excepted_endpoints,0
sod_tile_eco,exceptions,2
sod_tile_eco,hold_slack_ns,0.00558
sod_tile_eco,period_ns,0.952
sod_tile_eco,power_mw,5.31433
sod_tile_eco,setup_slack_ns,0.056312
sod_tile_eco,synth_cells,20741
sod_tile_eco,timed_endpoints,21052
sod_tile_eco,wire_length_um,137448
