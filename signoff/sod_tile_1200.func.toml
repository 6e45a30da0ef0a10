# Functional mode and port budgets of sod_tile in the 1.2 GHz grade, as the specification derives them

[[mode]]
name = "func"
sdc = ["constraints/sod_tile_1200.func.sdc"]

[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [-0.01, 0.35]

[[timing.port]]
name = "llr_in_*"
modes = ["func"]
input_ns = [-0.01, 0.35]

[[timing.port]]
name = "smp_out_*"
modes = ["func"]
output_ns = [-0.02, 0.5]

[[timing.port]]
name = "llr_out_*"
modes = ["func"]
output_ns = [-0.02, 0.5]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "level_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "tile_id*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.243]
