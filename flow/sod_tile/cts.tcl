# sod_tile clock tree and post-tree repair
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
set began [clock seconds]

# Slow corner for setup, fast corner for hold
define_corners SS FF
read_kit_lefs
foreach corner {SS FF} {
  foreach tag {R L SL} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${stamp}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
  }
}
read_db $results/4_place.odb
read_timing_setup
func_mode
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fences released
# The tree's buffers and the hold cells join no group, so the legalizer put
# those of the engines along the fence edges, and the fences themselves were
# too full for hold cells. Global routing then overflowed by 1,300 gcell edges
# on M3 and M5. The cells stay where placement put them, and only the groups
# go, so the regions remain in the DEF. One pass of routability-driven
# placement from there clears the crowding at the fence edges.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
global_placement -incremental -routability_driven -density $place_density
detailed_placement
report_utilization spread

# The platform prices clock wires at the resistance of the lower layers, while the tree runs on M5
set_wire_rc -clock -layer M5

# Tree in LVT buffers, the gated branches first
# Built in one pass, the tree clocked the store words 40 ps late and the LLR
# chain 50 ps early, since it balances the branches behind clock gates only
# coarsely. Built first, each gated branch shows the main tree its own
# insertion delay. Without a skew bound the builder trades skew for slack,
# and the budgets of the chain pins count from the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_options {-sink_clustering_max_diameter 15 -sink_clustering_size 24}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 20 -max_slew 50 -apply_ndr none {*}$cluster_options

# The bound leaves 10 ps of the 60 ps limit to routing
clock_tree_synthesis -clk_nets clk -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 50 -max_slew 50 -apply_ndr none {*}$cluster_options

# Budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
func_mode
estimate_parasitics -placement

# Hold cells
# The flow's dont-use bars every xp cell, which takes the HB delay cells too.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells

# Margins for the wires to come, and for flat timing of the array, which reads
# hold a few ps worse than the tile alone
set cts_setup_margin 10
set hold_margin 5
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin

# Port buffers
# Sign-off wants each input that switches to meet only buffers or inverters,
# and each output to come from those or a register. A synchronizer's first
# stage on an input port counts as logic. Hold repair has put delay cells on
# most inputs by now, and the
# rest, such as ports on lock-up latches, clock gates or logic, get a buffer
# here, kept by dont_touch from the buffer removal of later repairs. The clock
# ports and scan_en, which case analysis holds, are left as they are.
set buffered_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk cfg_clk scan_en}} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set plain 1
  foreach iterm [$net getITerms] {
    set allowed [expr {$input ? {^(BUF|INV|HB)} : {^(BUF|INV|HB|SDF|DFF)}}]
    if {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])
        && ![regexp $allowed [[[$iterm getInst] getMaster] getName]]} {
      set plain 0
    }
  }
  if {!$plain} {
    set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [sta::db_net_to_sta $net] -buffer_name port_buffer]
    incr buffered_ports
  }
}
puts "ports: $buffered_ports buffered"

detailed_placement
check_placement -verbose

# Report
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
set summary [open $reports/5_cts_summary.txt w]
foreach corner {SS FF} {
  set line [format "%s setup_ps %.1f tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  puts $line
  puts $summary $line
  report_clock_skew -corner $corner
  report_clock_latency -corner $corner
}

# Spread of the register clock arrivals at SS, late derate included
set arrivals [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "clock arrival spread at SS: %.1f ps" $spread]
puts $summary [format "clock_spread_ps %.1f" $spread]
close $summary
report_checks -path_delay max -group_path_count 20 -corner SS -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner FF -digits 1 > $reports/5_cts_hold.rpt
global_connect
report_utilization cts
save_stage 5_cts
puts "cts: [expr {[clock seconds] - $began}] s"
