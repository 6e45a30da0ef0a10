# sod_array settings
set top_module sod_array

# Tiles in one row
set tile_master sod_tile
set tile_count 16
set tile_channel 2.0
set tile_pitch_step 0.432
set tile_y_step 2.16

# Regions of the top
# They are sized for the top's cells at the target.
# The strip takes what the columns leave of the target area. Its least height
# of four rows is set by the update bus, rst and scan_en along it and the
# tile pins below. The east column is sized for 70%, since the west column at
# its least width holds few cells.
set util_target 0.66
set util_low 0.62
set util_high 0.70
set growth_share 0.05
set core_margin 1.08
set north_least 1.08
set west_least 2.16
set east_least 4.32
set east_target 0.70
set west_regex {^u_west_port\.}
set east_regex {^(u_east_port|u_histogram)\.}
set update_regex {^u_level_table\.}
set grow_passes 40
set tap_distance 25

# Pins
set west_layer M4
set east_layer M4
set north_layer M5
set north_pin_pitch 0.432

# Routing and grid
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set top_supply_layer M9

# Scan
set scan_enable scan_en
set scan_tie TIELOx1_ASAP7_75t_L
set scan_tie_bank 24
set scan_column 2.16

# Timing
set ocv_share 0.05
set place_density 0.70
set setup_margin 0

# Hold margins after the tree, at global route and on extracted wires
# At global route only missed ends are repaired. Hold repair also pads ends
# that meet hold narrowly, and there it bought about 1,450 buffers again for
# ends that the tree's repair had left near its margin (hold cells 8.2% of the
# area). The top's paths read the same hold with the tile views as in flat
# timing.
set hold_margin_cts 5
set hold_route_options {-hold_margin 5 -hold_missed_only}
set hold_margin_routed 2
