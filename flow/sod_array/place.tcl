# sod_array placement
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/floorplan.tcl
source $common/scan.tcl

open_stage 3_pdn
read_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
place_level
save_stage 4_place
