name,figure,value
sod_tile,bench_latency_cycles,66
sod_tile,bench_symbols_per_cycle,32
sod_tile,cell_area_um2,3655.09
sod_tile,core_area_um2,4978.49
sod_tile,die_area_um2,5194.97
sod_tile,excepted_endpoints,0
sod_tile,exceptions,2
sod_tile,hold_slack_ns,0.004192
sod_tile,period_ns,0.952
sod_tile,power_mw,5.40849
sod_tile,setup_slack_ns,0.050996
sod_tile,synth_cells,20590
sod_tile,timed_endpoints,20974
sod_tile,wire_length_um,137227
