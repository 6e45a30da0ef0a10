name,figure,value
sod_array,bench_latency_cycles,66
sod_array,bench_symbols_per_cycle,32
sod_array,cell_area_um2,2874.86
sod_array,core_area_um2,103508
sod_array,die_area_um2,106567
sod_array,excepted_endpoints,708
sod_array,exceptions,30
sod_array,hold_slack_ns,0.003614
sod_array,max_delays_ns,9.952
sod_array,period_ns,0.952
sod_array,power_mw,91.5914
sod_array,setup_slack_ns,0.132221
sod_array,synth_cells,17042
sod_array,throughput_gbd,33.6134
sod_array,timed_endpoints,35826
sod_array,wire_length_um,204878
sod_tile,bench_latency_cycles,66
sod_tile,bench_symbols_per_cycle,32
sod_tile,cell_area_um2,3669.48
sod_tile,core_area_um2,5484.24
sod_tile,die_area_um2,5719.38
sod_tile,excepted_endpoints,0
sod_tile,exceptions,2
sod_tile,hold_slack_ns,0.003675
sod_tile,period_ns,0.952
sod_tile,power_mw,5.45904
sod_tile,setup_slack_ns,0.034084
sod_tile,synth_cells,20590
sod_tile,timed_endpoints,20974
sod_tile,wire_length_um,140153
