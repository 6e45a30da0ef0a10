# Functional mode and port budgets of sod_tile, for the release and the ECO

[[mode]]
name = "func"
sdc = ["constraints/sod_tile.func.sdc"]

[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [-0.01, 0.4]

[[timing.port]]
name = "llr_in_*"
modes = ["func"]
input_ns = [-0.01, 0.4]

[[timing.port]]
name = "smp_out_*"
modes = ["func"]
output_ns = [-0.02, 0.57]

[[timing.port]]
name = "llr_out_*"
modes = ["func"]
output_ns = [-0.02, 0.57]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = "level_*"
modes = ["func"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = "tile_id*"
modes = ["func"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.712]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]
