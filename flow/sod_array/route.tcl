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

# Hold ECO on the routed database
# A grade may name tile pins whose flat hold the top's timing by the tile's views cannot see. Each
# gets a delay cell in front of it, placed by the legalizer with every other cell locked, and only
# the nets that change are routed again.
if {[info exists eco_hold_pins]} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set eco_cells {}
  set eco_nets {}
  set index 0
  foreach name $eco_hold_pins {
    set pin [get_pins $name]
    lappend eco_nets [get_full_name [get_nets -of_objects $pin]]
    set buffer [insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index]
    lappend eco_cells [get_full_name $buffer]
    incr index
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_cells [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name $eco_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  set violations [count_violations $reports/6_eco_drc_check.rpt]
  set faults [wiring_faults]
  extract_parasitics -for_timing
  corner_slacks eco
  puts "eco: [llength $eco_cells] delay cells, $violations violations, $faults wiring faults"
  if {$violations > 0 || $faults > 0} {
    error "the hold ECO left $violations routing violations and $faults wiring faults"
  }
  save_stage 6_route
}
