# Clock tree, routing and finish steps for both levels

set began [clock seconds]
set reports $results/reports
file mkdir $reports

# Slow corner for setup, fast corner for hold
# A level with blocks reads their LEFs and the final views of each corner.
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

# Stage after the clock tree, timed in func at both corners
proc open_clocked_stage {name} {
  global results
  read_corner_views
  read_db $results/$name.odb
  set ::clock_tree_built 1
  read_timing_setup
  func_mode
}

# The HB delay cells, which the flow's dont-use bars with every xp cell, serve hold repair alone
# Freed for the whole stage, they served setup repair and repair_design as
# buffers too: 451 of the routed tile's 2,944 HB cells were setup repair's
# rebuffer cells, 47 to 81 ps each at SS, one on each of 27 of its 60 worst
# paths, and the top had 516 of them and 169 slew buffers. They are freed
# for each hold repair and barred again after it.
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

# Worst and total negative slack of one corner, setup then hold
proc corner_slack_values {corner} {
  list [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]
}

# Summary line of one corner
proc corner_timing {corner} {
  format "%s setup_ps %.1f tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f" $corner {*}[corner_slack_values $corner]
}

# Slacks of both corners for the log
proc corner_slacks {label} {
  foreach corner {SS FF} {
    puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $label $corner \
      {*}[corner_slack_values $corner]]
  }
}

# Spread of the clock arrivals at a list of pins, late derate included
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
# The tree's buffers and the hold cells join no group, so the legalizer put
# them along the fence edges, and the fences themselves were too full for hold
# cells. The cells stay where placement put them, and only the groups go, so
# the regions remain in the DEF. One pass of routability-driven placement from
# there clears the crowding at the fence edges.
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

# Trees behind the clock gates, built ahead of the main tree
# A tree built in one pass balances the branches behind clock gates only
# coarsely. Built first, each gated branch shows the main tree its own
# insertion delay.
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
# The margins of each stage are the level's settings.
proc repair_clocked_timing {} {
  global hold_margin_cts
  set cts_setup_margin 10
  repair_timing -setup -setup_margin $cts_setup_margin
  repair_hold -hold_margin $hold_margin_cts -setup_margin $cts_setup_margin
}

# Port buffers
# Sign-off wants each input that switches to meet only buffers or inverters,
# and each output to come from those or a register. A synchronizer's first
# stage on an input port counts as logic. Hold repair has put delay cells on
# most inputs by now, and the rest, such as ports on lock-up latches, clock
# gates or logic, get a buffer here, kept by dont_touch from the buffer removal
# of later repairs. The clock ports and scan_en, which case analysis holds, are
# left as they are.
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

# Rule and wiring checks of the whole layout, counted from their reports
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

# The signal nets that the last checks name lose their wires and get new global routes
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
  # The route fails on overflow, so a congested placement stops here.
  global_route -congestion_report_file $reports/6_congestion.rpt -verbose
  estimate_parasitics -global_routing
  corner_slacks global_route

  # Repair on global-route wires
  set route_setup_margin 5
  global_route -start_incremental
  # scan_en switches in shift mode, and the timer leaves the slew of a net under
  # case analysis unchecked, so its tree is repaired with the case taken off.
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

  # Detailed routing only on a route that nearly meets timing
  set route_setup_floor -15
  if {[sta::worst_slack -max -corner SS] < $route_setup_floor} {
    error "setup at SS misses by more than [expr {-$route_setup_floor}] ps on global routes"
  }
  set route_time_limit 2400
  detailed_route -output_drc $reports/6_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

  # A few shorts or opens left in a crowded spot are taken up by one or two more calls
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

  # The kit has no antenna rules, so this count stays 0 here
  set antennas [check_antennas -report_file $reports/6_antenna.rpt]
  puts "antennas: $antennas violations"

  # Timing and limits on extracted wires, with rounds of repair where they miss
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  corner_slacks extracted
  puts "extracted: [limit_violations] slew and load violations"
  set routed_hold_margin $::hold_margin_routed
  if {[sta::worst_slack -max -corner SS] < 0 || [sta::worst_slack -min] < $routed_hold_margin
      || [limit_violations] > 0} {
    unset_case_analysis [get_ports scan_en]
    repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin 0 -skip_hold
    func_mode
    # A hold cell that does not route is taken back with its round, so hold
    # gets two rounds more than setup.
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

# Fill, final checks, timing on extracted wires and the outputs
# The summary takes the arrival spread at the clock pins that the command
# spread_pins lists.
proc finish_level {spread_pins} {
  global platform_dir results reports began

  # Filler cells in every gap of the rows, of the flavour beside them
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose

  # Final checks, the same as after routing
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
  # The netlist leaves out the cells that have no logic (taps and fillers).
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
