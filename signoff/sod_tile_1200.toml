include = ["signoff/sod_tile_1200.limits.toml", "signoff/sod_tile_1200.func.toml", "signoff/sod_tile.common.toml"]
design = "designs/sod_tile_1200.json"

[files]
synth = "build/sod_tile_1200/synth/sod_tile.v"
def = "build/sod_tile_1200/pnr/final.def"
gds = "build/sod_tile_1200/pnr/final.gds"
