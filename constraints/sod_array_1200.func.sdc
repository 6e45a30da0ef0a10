# sod_array of the 1.2 GHz grade, functional mode (ps, fF)
# The budgets are derived in the specification, section "The 1.2 GHz grade".

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan off
# scan_en is held low in functional operation. It is also the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers of each clock
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Scan ports by clock: chains 0 to 15 run through the tiles, 16 holds the top clk flops and
# 17 the cfg_clk flops
set cfg_scan_in [get_ports {scan_in[17]}]
set cfg_scan_out [get_ports {scan_out[17]}]
set clk_scan_in [delete_from_list [get_ports scan_in*] $cfg_scan_in]
set clk_scan_out [delete_from_list [get_ports scan_out*] $cfg_scan_out]

# clk: west port
set_input_delay {*}$clk_outside -max 380 [get_ports in_*]
set_input_delay {*}$clk_outside -min 0 [get_ports in_*]

# clk: east port
set_output_delay {*}$clk_outside -max 420 [get_ports out_*]
set_output_delay {*}$clk_outside -min 0 [get_ports out_*]

# clk: scan chains
# The chains carry no data in this mode. The bounds keep the half-cycle paths behind the
# lock-up latches, which open on the falling edge, within the tile budgets.
set_input_delay {*}$clk_outside -max 416 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 190 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# clk: reset
# The zero input delay only names the domain of rst_n.
set_input_delay 0 -clock clk [get_ports rst_n]
# rst_n is asynchronous and enters two two-flop synchronizers, the clk reset's and the one in
# cfg_clk behind STATUS.CLK_RESET. A bound of one clk period on both wires takes the place of a
# budget.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# cfg_clk: register port
set reg_inputs [get_ports reg_* -filter "direction == input"]
set reg_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 2000 $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max 2000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# cfg_clk: scan chain
set_input_delay {*}$cfg_outside -max 2000 $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
set_output_delay {*}$cfg_outside -max 1000 $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out

# cfg_clk: reset
# The zero input delay only names the domain of cfg_rst_n.
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# cfg_rst_n is asynchronous and only its two-flop synchronizer samples it, so a bound of one
# cfg_clk period takes the place of a budget.
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports cfg_rst_n]

# cfg_clk to clk: command request
set request [get_cells u_command_crossing.command_request_q*]
set request_sync [get_pins u_command_crossing.u_request_sync.stage1_q*/D]
# The request enters a two-flop synchronizer. One clk period bounds its wire.
set_max_delay 833 -ignore_clock_latency -from $request -to $request_sync
# No hold check between asynchronous clocks.
set_false_path -hold -from $request -to $request_sync

# cfg_clk to clk: command bits and transfer copies
set held_for_clk [get_cells {u_command_crossing.command_commit_q*
    u_command_crossing.command_start_q* u_command_crossing.transfer_table_q*
    u_command_crossing.transfer_length_q*}]
# The command bits and the table and window length copies hold still while the request is
# high, and the clk side reads them only once the request has passed its synchronizer. One
# clk period keeps them ahead of the request.
set_max_delay 833 -ignore_clock_latency -from $held_for_clk -to [get_clocks clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from $held_for_clk -to [get_clocks clk]

# clk to cfg_clk: acknowledge
set acknowledge [get_cells u_command_crossing.command_acknowledge_q*]
set acknowledge_sync [get_pins u_command_crossing.u_acknowledge_sync.stage1_q*/D]
# The acknowledge enters a two-flop synchronizer. One cfg_clk period bounds its wire.
set_max_delay 4000 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# No hold check between asynchronous clocks.
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# clk to cfg_clk: status
set status [get_cells {u_level_table.default_table_q* u_histogram.window_running_q*
    u_histogram.window_done_q*}]
set status_sync [get_pins {u_reg_port.u_status_sync.stage1_q*/D u_reg_port.u_done_sync.stage1_q*/D}]
# The default-table, window-running and window-done flags enter two-flop synchronizers. One cfg_clk
# period bounds their wires.
set_max_delay 4000 -ignore_clock_latency -from $status -to $status_sync
# No hold check between asynchronous clocks.
set_false_path -hold -from $status -to $status_sync

# clk to cfg_clk: histogram bins
set bins [get_cells {u_histogram.bin_low_q* u_histogram.bin_high_q*}]
# The bins hold still while the bin-read qualifier in cfg_clk is set, and a read returns zero
# while it is clear. One cfg_clk period bounds the read path.
set_max_delay 4000 -ignore_clock_latency -from $bins -to [get_clocks cfg_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from $bins -to [get_clocks cfg_clk]
