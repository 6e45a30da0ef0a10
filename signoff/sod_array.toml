include = ["signoff/sod_array.limits.toml", "signoff/sod_array.bumps.toml", "signoff/sod_array.func.toml", "signoff/sod_array.common.toml"]
design = "designs/sod_array.json"

[files]
synth = "build/sod_array/synth/sod_array.v"
def = "build/sod_array/pnr/final.def"
gds = "build/sod_array/pnr/final.gds"

[[macro]]
name = "sod_tile"
lef = "build/sod_tile/pnr/views/sod_tile.lef"
gds = "build/sod_tile/pnr/final.gds"
lib = { slow = "build/sod_tile/pnr/views/sod_tile_SS.lib", typical = "build/sod_tile/pnr/views/sod_tile_TT.lib", fast = "build/sod_tile/pnr/views/sod_tile_FF.lib" }

[[fault]]
patch = "tests/faults/acknowledge_early.patch"
fails = "bench"
