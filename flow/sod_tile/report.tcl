# sod_tile timing at SS in func after placement
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/report.tcl

open_stage 4_place
read_timing_setup
func_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
write_timing_reports $results/reports 4_place
