include = ["signoff/sod_tile.limits.toml", "signoff/sod_tile.func.toml", "signoff/sod_tile.common.toml", "signoff/sod_tile_eco.frozen.toml"]
design = "designs/sod_tile_eco.json"

[files]
synth = "build/eco/sod_tile/synth/sod_tile.v"
def = "build/eco/sod_tile/pnr/final.def"
gds = "build/eco/sod_tile/pnr/final.gds"

# ECO goals
# Set from the synthesis of the patched RTL before the ECO ran: the patched cones hold 174 cells
# on 289 nets, the released ones 140 cells on 256 nets. Each bound leaves 30% for the buffers
# that repair adds to the new cones and the nets they split.
[[goal]]
figure = "cells_added"
max = 226

[[goal]]
figure = "cells_removed"
max = 182

[[goal]]
figure = "nets_rerouted"
max = 708

# The flow's margins: setup 0 ps at SS, hold 4 ps at FF
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.004
