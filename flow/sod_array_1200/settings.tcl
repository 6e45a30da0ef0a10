# sod_array settings of the 1.2 GHz grade
# The grade keeps the released die, regions, pins, grid and scan chains, and runs the released
# stage scripts. Only the settings below differ.
source [file join [file dirname [file dirname [file normalize [info script]]]] sod_array settings.tcl]

# Routing
# With the released settings the strip above tile 5 reached 130% of what detailed routing can fill
# on global routes with no overflow, and detailed routing left 32 shorts on M4 and M6 there.
set global_route_adjustment 0.3

# Timing
# Sign-off read the cfg_clk chain head from scan_in[17] 2.6 ps short of hold where the flow read
# more than 6 ps, because the flow counted the port budgets from the mean clock arrival on
# global-route wires.
set budgets_on_extracted_wires 1
