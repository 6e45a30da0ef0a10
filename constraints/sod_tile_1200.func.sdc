# sod_tile of the 1.2 GHz grade, functional mode (ps, fF)
# The budgets are derived in the specification, section "The 1.2 GHz grade".

# clk
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Budgets count from the mean clock arrival at the tile registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample and LLR chains, west pins
set chain_inputs [get_ports {smp_in_* llr_in_*}]
set_input_delay {*}$outside -max 350 $chain_inputs
set_input_delay {*}$outside -min -10 $chain_inputs

# Sample and LLR chains, east pins
set chain_outputs [get_ports {smp_out_* llr_out_*}]
set_output_delay {*}$outside -max 500 $chain_outputs
set_output_delay {*}$outside -min -20 $chain_outputs

# North pins from the top strip (tile_id is tied at the top)
set north_inputs [get_ports {rst level_write level_index* level_value* tile_id*}]
set_input_delay {*}$outside -max 550 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# Scan chains
# scan_in comes from the west tile's lock-up latch, which opens on the falling edge, so its
# latest arrival is the falling edge plus 183.5 ps. Tile 0 takes it straight from the top port, so
# the earliest is the rising edge. The lock-up latch here has until the falling edge plus 151.5 ps,
# and the two budgets add up to the 843 ps of a chain hop.
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 243 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
