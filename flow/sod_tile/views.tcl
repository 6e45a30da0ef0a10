# sod_tile abstract and timing view at SS for the top
# One corner is loaded, so the view holds SS arcs only, and the SDC has no
# driving cell, which would otherwise count into every arc.
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl

set views $::env(VIEWS)
file mkdir $views

open_stage 4_place
read_timing_setup
func_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

write_timing_model -library_name sod_tile_ss -cell_name $top_module $views/sod_tile_ss.lib
write_abstract_lef -bloat_occupied_layers $views/sod_tile.lef
