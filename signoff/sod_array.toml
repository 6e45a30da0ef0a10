include = "signoff/sod_array.limits.toml"
design = "designs/sod_array.json"

[files]
synth = "build/sod_array/synth/sod_array.v"
def = "build/sod_array/pnr/final.def"
gds = "build/sod_array/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sod_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sod_array.shift.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.476]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[macro]]
name = "sod_tile"
lef = "build/sod_tile/pnr/views/sod_tile.lef"
gds = "build/sod_tile/pnr/final.gds"
lib = { slow = "build/sod_tile/pnr/views/sod_tile_SS.lib", typical = "build/sod_tile/pnr/views/sod_tile_TT.lib", fast = "build/sod_tile/pnr/views/sod_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched during placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the two domains, each synchronized in its own domain"

[[mutants.keep]]
module = "sod_lockup"
reason = "the lock-up latches carry only scan data, which the functional bench cannot observe on both RTL and netlists; scan shift through every chain is tested by its own simulation of the routed netlists"

[[allow]]
what = "latch"
names = ["u_clk_chain_lockup*", "u_cfg_chain_lockup*"]
reason = "lock-up latches at the scan chain outputs, transparent while the clock is low, so that a chain crossing to the next clock branch keeps hold"
