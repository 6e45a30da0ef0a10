rtl/sod_pkg.sv
rtl/sod_clock_gate.sv
rtl/sod_sync.sv
rtl/sod_lockup.sv
rtl/sod_reset_sync.sv
rtl/sod_acs.sv
rtl/sod_branch_metric.sv
rtl/sod_recursion.sv
rtl/sod_metric_store.sv
rtl/sod_llr_unit.sv
rtl/sod_engine.sv
rtl/sod_engine_control.sv
rtl/sod_capture.sv
rtl/sod_reorder.sv
rtl/sod_west_port.sv
rtl/sod_east_port.sv
rtl/sod_reg_port.sv
rtl/sod_command_crossing.sv
rtl/sod_level_table.sv
rtl/sod_histogram.sv
rtl/sod_tile.sv
rtl/sod_array.sv
tb/cells/asap7_cells.sv
tb/sod_array_tb.sv
