# sod_tile settings
set top_module sod_tile

# Outline
# The width is fixed by the row of 16 tiles. The height followed from the
# synthesized area until the outline was frozen at 694 rows (188.46 um), and
# the floorplan now reports the rows that the area alone would ask for.
set tile_width 30.4
set tile_rows 694
set util_target 0.68
set util_low 0.62
set util_high 0.70
set growth_share 0.16
set core_margin 0.54
set tap_distance 25

# Regions
set engine_regex {^[^.]*engine[^.]*\[([0-9]+)\]\.}
set north_band 1.08
set west_strip 1.62
set east_strip 1.62
set engine_gap 2.70
set grow_passes 40

# Pins
set west_layer M4
set east_layer M4
set north_layer M5

# Routing and grid
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set top_supply_layer M6

# Scan
set scan_enable scan_en
set scan_tie TIELOx1_ASAP7_75t_L
set scan_tie_bank 24
set scan_column 1.08

# Timing
set ocv_share 0.05
set place_density 0.70
set setup_margin 0

# Hold margins after the tree, at global route and on extracted wires
# The tile keeps a hold margin to the end, because flat timing of the array
# reads hold inside a tile a few ps worse than the tile alone. After the tree,
# ends that meet the margin are not padded again, or each stage would buy
# padding again for the ends left near it.
set hold_margin_cts 5
set hold_route_options {-hold_margin 5 -hold_missed_only}
set hold_margin_routed 4
