# Shift mode, port drivers and listed structures of sod_array, for the release, the ECO and the 1.2 GHz grade

[[mode]]
name = "shift"
sdc = ["constraints/sod_array.shift.sdc"]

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
names = ["u_clk_chain_lockup*", "u_cfg_chain_lockup*"]
reason = "lock-up latches at the scan chain outputs, transparent while the clock is low, so that a chain crossing to the next clock branch keeps hold"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register is wider than 24 bits (WINDOW_LENGTH), so write data bits 31 to 24 are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the two domains, each synchronized in its own domain, and rst_n also in cfg_clk for STATUS.CLK_RESET"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_crossing.command_request_q", "u_command_crossing.command_acknowledge_q", "u_histogram.window_done_q", "u_histogram.window_running_q", "u_level_table.default_table_q"]
reason = "command request and acknowledge of the four-phase handshake, and the status bits that STATUS shows in cfg_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_command_crossing.command_commit_q", "u_command_crossing.command_start_q", "u_command_crossing.transfer_table_q", "u_command_crossing.transfer_length_q"]
reason = "command kind, level table and window length, held in cfg_clk from the request until the acknowledge returns, and taken in clk only by the command's fire, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_histogram.bin_high_q", "u_histogram.bin_low_q"]
to = ["u_reg_port.read_data_q"]
reason = "the bins stop counting when the window ends and stay unchanged until the next start, and a bin read returns them only while the synchronized WINDOW_DONE is set"
