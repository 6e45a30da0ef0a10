# sod_tile clock tree and post-tree repair
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/backend.tcl

read_corner_views
read_db $results/4_place.odb
read_timing_setup
func_mode
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fences released
# With the fences kept, the legalizer put the engines' clock and hold cells
# along the fence edges, and global routing overflowed by 1,300 gcell edges on
# M3 and M5.
release_fences

# Clock wires on M5
# The platform prices clock wires at the resistance of the lower layers.
set_wire_rc -clock -layer M5

# Clock tree, gated branches first
# The tree needs a skew bound, because the chain pin budgets count from the
# mean arrival and the builder otherwise trades skew for slack. Built in one
# pass without it, the tree clocked the store words 40 ps late and the LLR
# chain 50 ps early.
build_gated_trees

# The bound leaves 10 ps of the 60 ps limit to routing
build_clock_tree clk BUFx16f_ASAP7_75t_L 50

# Budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
func_mode
estimate_parasitics -placement

repair_clocked_timing
buffer_ports

detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set summary [open $reports/5_cts_summary.txt w]
foreach corner {SS FF} {
  set line [corner_timing $corner]
  puts $line
  puts $summary $line
  report_clock_skew -corner $corner
  report_clock_latency -corner $corner
}

# Register clock spread at SS
set spread [arrival_spread [all_registers -clock_pins]]
puts [format "clock arrival spread at SS: %.1f ps" $spread]
puts $summary [format "clock_spread_ps %.1f" $spread]
close $summary
report_corner_paths 5_cts
global_connect
report_utilization cts
save_stage 5_cts
puts "cts: [expr {[clock seconds] - $began}] s"
