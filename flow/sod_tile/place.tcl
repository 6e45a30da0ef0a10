# sod_tile placement
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/floorplan.tcl
source $common/scan.tcl

open_stage 3_pdn
read_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

# Chains by the locations of a first placement without timing
global_placement -density $place_density
stitch_scan_chains $scan_column

global_placement -timing_driven -density $place_density
report_utilization global_placement

estimate_parasitics -placement

# scan_en is held by case analysis in func, and its net still needs a buffer tree
repair_design -case_ports
report_utilization repair_design

repair_timing -setup -setup_margin $setup_margin
adopt_fenced_cells
report_utilization repair_timing

detailed_placement
improve_placement
check_placement -verbose
report_utilization detailed_placement

save_stage 4_place
