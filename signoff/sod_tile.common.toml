# Shift mode, port drivers and listed structures of sod_tile, for the release, the ECO and the 1.2 GHz grade

[[mode]]
name = "shift"
sdc = ["constraints/sod_tile.shift.sdc"]

[[timing.port]]
name = "smp_in_*"
modes = ["shift"]
input_ns = [-0.01, 2.1]

[[timing.port]]
name = "llr_in_*"
modes = ["shift"]
input_ns = [-0.01, 2.1]

[[timing.port]]
name = "smp_out_*"
modes = ["shift"]
output_ns = [-0.02, 2.95]

[[timing.port]]
name = "llr_out_*"
modes = ["shift"]
output_ns = [-0.02, 2.95]

[[timing.port]]
name = "rst"
modes = ["shift"]
input_ns = [0.0, 3.25]

[[timing.port]]
name = "level_*"
modes = ["shift"]
input_ns = [0.0, 3.25]

[[timing.port]]
name = "tile_id*"
modes = ["shift"]
input_ns = [0.0, 3.25]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.51]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched during placement"

[[allow]]
what = "latch"
names = ["g_lockup*"]
reason = "lock-up latches at the scan chain outputs, transparent while the clock is low, so that a chain crossing to the next clock branch keeps hold"
