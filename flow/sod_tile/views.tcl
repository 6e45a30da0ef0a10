# sod_tile abstract and timing view of one corner
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl

set views $::env(VIEWS)
set corner $::env(CORNER)
file mkdir $views

read_kit_lefs
read_kit_liberty $corner
read_db $results/4_place.odb
read_timing_setup
func_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Each corner runs in a separate session, because a view written with several
# corners loaded mixes their arcs. The SDC has no driving cell, which would
# otherwise count into every arc.
write_timing_model -library_name sod_tile_$corner -cell_name $top_module $views/sod_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/sod_tile.lef
}
