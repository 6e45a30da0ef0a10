# sod_array fill, final checks and outputs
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
read_db $results/6_route.odb
set ::clock_tree_built 1
read_timing_setup
func_mode

# Filler cells in every gap of the rows, of the flavour beside them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Final checks, the same as after routing
drt::check_drc -output_file $reports/7_final_drc.rpt
set violations [llength [regexp -all -inline -line {^violation type:} [read [open $reports/7_final_drc.rpt]]]]
set faults [check_wiring]
puts "final: $violations rule violations, $faults wiring faults"

# Timing on extracted wires
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set summary [open $reports/7_final_summary.txt w]
foreach corner {SS FF} {
  set line [format "%s setup_ps %.1f tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  puts $line
  puts $summary $line
  report_clock_skew -corner $corner
}
# The top's own clk registers, without the tiles and cfg_clk
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne $tile_master} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts $summary [format "clock_spread_ps %.1f" $spread]
puts $summary "drc $violations"
puts $summary "wiring_faults $faults"
close $summary
report_checks -path_delay max -group_path_count 20 -corner SS -fields {slew capacitance fanout} -digits 1 > $reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner FF -digits 1 > $reports/7_final_hold.rpt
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
