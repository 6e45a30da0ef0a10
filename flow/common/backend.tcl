# Clock tree, routing and finish steps for both levels

set began [clock seconds]
set reports $results/reports
file mkdir $reports

# Slow corner for setup, fast corner for hold
proc read_corner_views {} {
  define_corners SS FF
  read_kit_lefs
  foreach lef [block_lefs] {
    read_lef $lef
  }
  foreach corner {SS FF} {
    read_kit_liberty $corner -corner $corner
    if {[info exists ::env(BLOCK_VIEWS)]} {
      read_liberty -corner $corner $::env(BLOCK_VIEWS)/${::tile_master}_$corner.lib
    }
  }
}

# Stage after the clock tree
proc open_clocked_stage {name} {
  global results
  read_corner_views
  read_db $results/$name.odb
  set ::clock_tree_built 1
  read_timing_setup
  func_mode
}

# Hold cells
# The HB delay cells are freed for each hold repair and barred again after it.
# Left free for the whole stage, they were also taken as buffers by setup
# repair and repair_design (451 of the routed tile's 2,944 HB cells).
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc allow_hold_cells {} {
  unset_dont_use $::hold_cells
}
proc bar_hold_cells {} {
  set_dont_use $::hold_cells
}
proc repair_hold {args} {
  allow_hold_cells
  repair_timing -hold {*}$args
  bar_hold_cells
}

# Setup and hold slack of one corner
proc corner_slack_values {corner} {
  list [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]
}

# Summary line of one corner
proc corner_timing {corner} {
  format "%s setup_ps %.1f tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f" $corner {*}[corner_slack_values $corner]
}

# Slack log lines
proc corner_slacks {label} {
  foreach corner {SS FF} {
    puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $label $corner \
      {*}[corner_slack_values $corner]]
  }
}

# Clock arrival spread, late derate included
proc arrival_spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# Worst paths, setup at SS and hold at FF
proc report_corner_paths {stage} {
  global reports
  report_checks -path_delay max -group_path_count 20 -corner SS -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -corner FF -digits 1 > $reports/${stage}_hold.rpt
}

# Fences released
# Only the groups are removed, so the cells stay in place and the regions stay
# in the DEF. Tree buffers and hold cells join no group, and with the groups
# kept the legalizer put them along the fence edges, while the fences were too
# full for hold cells. One pass of routability-driven placement clears the
# crowding.
proc release_fences {} {
  global place_density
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
}

# Tree in LVT buffers over clusters of sinks
proc build_clock_tree {nets root_buffer max_skew} {
  clock_tree_synthesis -clk_nets $nets -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf $root_buffer -max_skew $max_skew -max_slew 50 -apply_ndr none \
    -sink_clustering_max_diameter 15 -sink_clustering_size 24
}

# Gated branches first
# The branches behind clock gates are built ahead of the main tree, so that it
# balances against their insertion delay. A single pass balances them only
# coarsely.
proc build_gated_trees {} {
  set gated_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  build_clock_tree $gated_nets BUFx12_ASAP7_75t_L 20
}

# Repair after the tree
proc repair_clocked_timing {} {
  global hold_margin_cts
  set cts_setup_margin 10
  repair_timing -setup -setup_margin $cts_setup_margin
  repair_hold -hold_margin $hold_margin_cts -setup_margin $cts_setup_margin
}

# Port buffers
# Sign-off requires a switching input to drive only buffers or inverters and an
# output to come from those or a register, and a synchronizer's first stage
# counts as logic. Ports that hold repair left without a delay cell (on lock-up
# latches, clock gates or logic) get a buffer with dont_touch, so that later
# repairs do not remove it. The clock ports and scan_en are held by case
# analysis and are left alone.
proc buffer_ports {} {
  set buffered_ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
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
}

# DRC and wiring checks
proc count_violations {report} {
  file delete $report
  drt::check_drc -output_file $report
  return [llength [regexp -all -inline -line {^violation type:} [read [open $report]]]]
}

proc wiring_faults {} {
  global wiring_report
  with_output_to_variable wiring_report {check_wiring -verbose}
  return [llength [regexp -all -inline -line {^(Open|Tie|DeadEnd|Loop|Ring)\s} $wiring_report]]
}

# Reroute of the faulty nets
proc reroute_faulty_nets {drc_report} {
  global wiring_report
  set names [lmap {match name} [regexp -all -inline {net:(\S+)} [read [open $drc_report]]] {set name}]
  foreach {match name} [regexp -all -inline -line {^(?:Open|Tie|DeadEnd|Loop|Ring)\s+(\S+)} $wiring_report] {
    lappend names $name
  }
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

# Slew and load limits count on scan_en's tree too, with the case taken off
proc limit_violations {} {
  unset_case_analysis [get_ports scan_en]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  func_mode
  return $count
}

# Global and detailed routing, with repairs on the wires of each
proc route_level {} {
  global platform_dir results reports began

  # Global route
  global_route -congestion_report_file $reports/6_congestion.rpt -verbose
  estimate_parasitics -global_routing
  corner_slacks global_route

  # Repair on global-route wires
  set route_setup_margin 5
  global_route -start_incremental
  # The scan_en tree is repaired with its case analysis removed. It switches in
  # shift mode, and the timer skips slew checks on a net under case analysis.
  unset_case_analysis [get_ports scan_en]
  repair_design
  func_mode
  repair_timing -setup -setup_margin $route_setup_margin
  repair_hold {*}$::hold_route_options -setup_margin $route_setup_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
  estimate_parasitics -global_routing
  corner_slacks repair
  report_utilization global_route
  write_db $results/6_global.odb

  # Detailed routing
  set route_setup_floor -15
  if {[sta::worst_slack -max -corner SS] < $route_setup_floor} {
    error "setup at SS misses by more than [expr {-$route_setup_floor}] ps on global routes"
  }
  set route_time_limit 2400
  detailed_route -output_drc $reports/6_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

  # Up to two more calls for leftover shorts and opens
  set drc_report $reports/6_route_drc_check.rpt
  set violations [count_violations $drc_report]
  set faults [wiring_faults]
  for {set call 0} {$call < 2 && $violations + $faults > 0 && $violations + $faults < 100} {incr call} {
    reroute_faulty_nets $drc_report
    detailed_route -output_drc $reports/6_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    set violations [count_violations $drc_report]
    set faults [wiring_faults]
  }
  puts "detailed route: $violations violations"
  puts "wiring: $faults faults"

  # Antennas (the kit has no antenna rules)
  set antennas [check_antennas -report_file $reports/6_antenna.rpt]
  puts "antennas: $antennas violations"

  # Extracted timing and repair
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  # A grade counts its port budgets again from the mean clock arrival on extracted wires, as
  # sign-off does. Read before routing, the tile's input hold read 5 ps better than sign-off's.
  if {[info exists ::budgets_on_extracted_wires]} {
    read_sdc $::env(SDC)
    func_mode
  }
  corner_slacks extracted
  puts "extracted: [limit_violations] slew and load violations"
  set routed_hold_margin $::hold_margin_routed
  if {[sta::worst_slack -max -corner SS] < 0 || [sta::worst_slack -min] < $routed_hold_margin
      || [limit_violations] > 0} {
    unset_case_analysis [get_ports scan_en]
    repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin 0 -skip_hold
    func_mode
    # Hold gets two rounds more than setup, because a hold cell that does not
    # route is taken back with its round.
    allow_hold_cells
    repair_routed_timing -rounds 4 -setup_margin 0 -hold_margin $routed_hold_margin \
      -hold_args {-hold_missed_only}
    bar_hold_cells
    corner_slacks repaired
    set violations [count_violations $drc_report]
    set faults [wiring_faults]
    puts "repaired: $violations violations, $faults wiring faults"
  }
  set limits [limit_violations]

  set summary [open $reports/6_route_summary.txt w]
  foreach corner {SS FF} {
    puts $summary [corner_timing $corner]
  }
  puts $summary "drc $violations"
  puts $summary "wiring_faults $faults"
  puts $summary "antennas $antennas"
  puts $summary "limit_violations $limits"
  close $summary
  report_corner_paths 6_route
  report_clock_skew -corner SS
  report_clock_skew -corner FF
  report_utilization route
  save_stage 6_route
  puts "route: [expr {[clock seconds] - $began}] s"
  if {$violations > 0 || $faults > 0 || $limits > 0} {
    error "$violations routing violations, $faults wiring faults and $limits slew or load violations remain"
  }
}

# Fill, final checks and outputs
proc finish_level {spread_pins} {
  global platform_dir results reports began

  # Filler cells
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose

  # Final checks
  set violations [count_violations $reports/7_final_drc.rpt]
  set faults [check_wiring]
  puts "final: $violations rule violations, $faults wiring faults"

  # Timing on extracted wires
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  set summary [open $reports/7_final_summary.txt w]
  foreach corner {SS FF} {
    set line [corner_timing $corner]
    puts $line
    puts $summary $line
    report_clock_skew -corner $corner
  }
  puts $summary [format "clock_spread_ps %.1f" [arrival_spread [{*}$spread_pins]]]
  puts $summary "drc $violations"
  puts $summary "wiring_faults $faults"
  close $summary
  report_corner_paths 7_final
  report_design_area
  report_utilization final

  # Outputs for sign-off and the top
  save_stage 7_final
  write_def $results/final.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $results/final.v
  write_spef $results/final.spef
  puts "finish: [expr {[clock seconds] - $began}] s"
  if {$violations > 0 || $faults > 0} {
    error "$violations rule violations and $faults wiring faults after fill"
  }
}
