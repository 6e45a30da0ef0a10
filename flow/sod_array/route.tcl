# sod_array global and detailed routing
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
set began [clock seconds]
set reports $results/reports
file mkdir $reports

define_corners SS FF
read_kit_lefs
foreach lef [block_lefs] {
  read_lef $lef
}
foreach corner {SS FF} {
  foreach tag {R L SL} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${stamp}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $::env(BLOCK_VIEWS)/${tile_master}_$corner.lib
}
read_db $results/5_cts.odb
set ::clock_tree_built 1
read_timing_setup
func_mode

# The HB delay cells, which the flow's dont-use bars, serve hold repair
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

proc corner_slacks {label} {
  foreach corner {SS FF} {
    puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# One free site beside every cell
# Without it, three to seven shorts stayed at the east end of the north strip,
# above tiles 14 and 15, after three detailed-route calls, also with room
# beside the clock buffers alone. The top's own rows are only about half full.
set_placement_padding -global -left 1 -right 1
detailed_placement

# Global route
# The route fails on overflow, so a congested placement stops here.
global_route -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
corner_slacks global_route

# Repair on global-route wires
set route_setup_margin 5
set hold_margin 5
global_route -start_incremental
# scan_en switches in shift mode, and the timer leaves the slew of a net under
# case analysis unchecked, so its tree is repaired with the case taken off.
unset_case_analysis [get_ports scan_en]
repair_design
func_mode
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin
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

# Rule and wiring checks of the whole layout, counted from their reports
# A few shorts or opens left in a crowded spot are taken up by one or two more
# calls, for which the signal nets that the reports name lose their wires and
# get new global routes first.
set drc_report $reports/6_route_drc_check.rpt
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
set violations [count_violations $drc_report]
set faults [wiring_faults]
for {set call 0} {$call < 2 && $violations + $faults > 0 && $violations + $faults < 100} {incr call} {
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
proc limit_violations {} {
  unset_case_analysis [get_ports scan_en]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  func_mode
  return $count
}
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
corner_slacks extracted
puts "extracted: [limit_violations] slew and load violations"
# Hold keeps a margin on extracted wires too, since flat timing of the array
# reads hold inside a tile a few ps worse than the tile alone.
set routed_hold_margin 4
if {[sta::worst_slack -max -corner SS] < 0 || [sta::worst_slack -min] < $routed_hold_margin
    || [limit_violations] > 0} {
  unset_case_analysis [get_ports scan_en]
  repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin 0 -skip_hold
  func_mode
  repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin $routed_hold_margin
  corner_slacks repaired
  set violations [count_violations $drc_report]
  set faults [wiring_faults]
  puts "repaired: $violations violations, $faults wiring faults"
}
set limits [limit_violations]

set summary [open $reports/6_route_summary.txt w]
foreach corner {SS FF} {
  puts $summary [format "%s setup_ps %.1f tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $summary "drc $violations"
puts $summary "wiring_faults $faults"
puts $summary "antennas $antennas"
puts $summary "limit_violations $limits"
close $summary
report_checks -path_delay max -group_path_count 20 -corner SS -fields {slew capacitance fanout} -digits 1 > $reports/6_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner FF -digits 1 > $reports/6_route_hold.rpt
report_clock_skew -corner SS
report_clock_skew -corner FF
report_utilization route
save_stage 6_route
puts "route: [expr {[clock seconds] - $began}] s"
if {$violations > 0 || $faults > 0 || $limits > 0} {
  error "$violations routing violations, $faults wiring faults and $limits slew or load violations remain"
}
