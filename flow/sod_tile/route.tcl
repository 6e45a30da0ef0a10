# sod_tile global and detailed routing
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/backend.tcl

open_clocked_stage 5_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

route_level
