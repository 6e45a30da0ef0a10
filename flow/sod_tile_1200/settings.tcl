# sod_tile settings of the 1.2 GHz grade
# The grade keeps the released outline, regions, pins, grid and scan chains, and runs the
# released stage scripts. Only the settings below differ.
source [file join [file dirname [file dirname [file normalize [info script]]]] sod_tile settings.tcl]

# Regions
# The released fence edges (north band, engine columns, engine 0 bottom, engine 1 top, in um), which
# place the edge pins where release 1.1 has them
set released_fences {186.84 2.484 27.864 120.96 65.88}

# Timing
# Sign-off read the tile's input hold 1 ps above 0 where the flow read 6 ps, because the flow
# counted the port budgets from the mean clock arrival on global-route wires. Flat timing of the
# array read tile 0's chain heads 2 ps worse still, so the routed hold margin grows by 2 ps.
set budgets_on_extracted_wires 1
set hold_margin_routed 6
