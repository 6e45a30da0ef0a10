# Functional mode and scan port budgets of sod_array in the 1.2 GHz grade, as the specification derives them

[[mode]]
name = "func"
sdc = ["constraints/sod_array_1200.func.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.416]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.19]
