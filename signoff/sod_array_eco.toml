include = ["signoff/sod_array.limits.toml", "signoff/sod_array.bumps.toml", "signoff/sod_array.func.toml", "signoff/sod_array.common.toml"]
design = "designs/sod_array_eco.json"

[files]
synth = "build/eco/sod_array/synth/sod_array.v"
def = "build/sod_array/pnr/final.def"
gds = "build/eco/sod_array/final.gds"

[[macro]]
name = "sod_tile"
lef = "build/eco/sod_tile/pnr/views/sod_tile.lef"
gds = "build/eco/sod_tile/pnr/final.gds"
lib = { slow = "build/eco/sod_tile/pnr/views/sod_tile_SS.lib", typical = "build/eco/sod_tile/pnr/views/sod_tile_TT.lib", fast = "build/eco/sod_tile/pnr/views/sod_tile_FF.lib" }
report = "build/signoff/sod_tile_eco/report.json"

# The top's own layout is the released one, and only the tile's views and GDS are new.
[frozen]
start = "build/sod_array/pnr/7_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# The flow's margins: setup 0 ps at SS, hold 2 ps at FF
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.002
