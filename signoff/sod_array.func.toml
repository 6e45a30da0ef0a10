# Functional mode and scan port budgets of sod_array, for the release and the ECO

[[mode]]
name = "func"
sdc = ["constraints/sod_array.func.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.476]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
