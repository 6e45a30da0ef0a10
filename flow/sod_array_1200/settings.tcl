# sod_array settings of the 1.2 GHz grade
# The grade keeps the released die, regions, pins, grid and scan chains, and runs the released
# stage scripts. Only the settings below differ.
source [file join [file dirname [file dirname [file normalize [info script]]]] sod_array settings.tcl]

# Floorplan
# The released widths of the west and east columns and the height of the north strip (um). Sized
# from the grade's own netlist, the east column came out 0.054 um wider and the die one tile-pitch
# step wider than release 1.1's.
set released_columns {2.16 17.064 1.08}
# Synthesis of the grade shares gates between the update counter and the east port, and the region
# growth pulled them into the east column, 280 um from the counter's registers (-170 ps after
# placement). The level table's registers claim their neighbours, so that such gates join neither.
set update_claims_neighbours 1

# Routing
# With the released settings the strip above tile 5 reached 130% of what detailed routing can fill
# on global routes with no overflow, and detailed routing left 32 shorts on M4 and M6 there.
set global_route_adjustment 0.3

# Timing
# Sign-off read the cfg_clk chain head from scan_in[17] 2.6 ps short of hold where the flow read
# more than 6 ps, because the flow counted the port budgets from the mean clock arrival on
# global-route wires.
set budgets_on_extracted_wires 1

# Hold ECO
# Without it, flat timing of the routed grade reads tile 0's chain heads only 5.4 ps above hold at
# FF (scan_in[14]), a margin that the top's timing by the tile's views does not see. One delay cell
# in front of each of tile 0's scan_in pins takes them to +16.7 ps.
set eco_hold_cell HB1xp67_ASAP7_75t_L
set eco_hold_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend eco_hold_pins "u_tile\[0\]/scan_in\[$chain\]"
}
