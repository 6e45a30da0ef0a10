# sod_array global and detailed routing
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/backend.tcl

open_clocked_stage 5_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# One free site beside every cell
# The top's rows are only about half full. Without the padding, three to
# seven shorts stayed at the east end of the north strip above tiles 14 and 15
# after three detailed-route calls, also with room beside the clock buffers
# alone.
set_placement_padding -global -left 1 -right 1
detailed_placement

# A grade's strip can knot beyond what detailed routing fills, while global routing reports no
# overflow. A cut of global-route capacity makes it lead wires round the knot.
if {[info exists global_route_adjustment]} {
  set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
}

route_level
