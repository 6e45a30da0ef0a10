include = ["signoff/sod_array_1200.limits.toml", "signoff/sod_array.bumps.toml", "signoff/sod_array_1200.func.toml", "signoff/sod_array.common.toml"]
design = "designs/sod_array_1200.json"

[files]
synth = "build/sod_array_1200/synth/sod_array.v"
def = "build/sod_array_1200/pnr/final.def"
gds = "build/sod_array_1200/pnr/final.gds"

[[macro]]
name = "sod_tile"
lef = "build/sod_tile_1200/pnr/views/sod_tile.lef"
gds = "build/sod_tile_1200/pnr/final.gds"
lib = { slow = "build/sod_tile_1200/pnr/views/sod_tile_SS.lib", typical = "build/sod_tile_1200/pnr/views/sod_tile_TT.lib", fast = "build/sod_tile_1200/pnr/views/sod_tile_FF.lib" }
report = "build/signoff/sod_tile_1200/report.json"
