include = ["signoff/sod_tile.limits.toml", "signoff/sod_tile.func.toml", "signoff/sod_tile.common.toml"]
design = "designs/sod_tile.json"

[files]
synth = "build/sod_tile/synth/sod_tile.v"
def = "build/sod_tile/pnr/final.def"
gds = "build/sod_tile/pnr/final.gds"
