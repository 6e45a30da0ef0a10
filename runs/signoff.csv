name,figure,value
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
