# sod_tile fill, final checks and outputs, or the views of one corner for the top
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
set began [clock seconds]
set reports $results/reports
file mkdir $reports

# Views of one corner
# Each corner has a session of its own, as a view written with several corners
# loaded takes the slow clock-to-output. The SDC has no driving cell, which
# would otherwise count into every arc.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set views $::env(VIEWS)
  file mkdir $views
  read_kit_lefs
  read_kit_liberty $corner
  read_db $results/7_final.odb
  set ::clock_tree_built 1
  read_timing_setup
  func_mode
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $views/${top_module}_$corner.lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$top_module.lef

    # Obstructions inside the outline
    # The abstract blocks each layer 42 nm past the outline, and on M1 and M2
    # that met the top's rail and the cells of the strip's first row above the
    # tile (1,219 shorts in the top's detailed route). The obstructions stop at
    # the outline, and on M1 and M2 a rail clearance short of the north edge,
    # where the tile's own M1 and M2 end 0.58 um inside.
    set rail_clearance 0.1
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double([[$block getDieArea] dx]) / $dbu}]
    set height [expr {double([[$block getDieArea] dy]) / $dbu}]
    set text [read [open $views/$top_module.lef]]
    set clipped {}
    set layer {}
    set inside 0
    foreach line [split $text \n] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
      } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
      }
      regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
      if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        set top [expr {$layer in {M1 M2} ? $height - $rail_clearance : $height}]
        set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
          [expr {min($x1, $width)}] [expr {min($y1, $top)}]]
      }
      lappend clipped $line
    }
    set out [open $views/$top_module.lef w]
    puts -nonewline $out [join $clipped \n]
    close $out
  }
  report_clock_latency
  puts "views $corner: [expr {[clock seconds] - $began}] s"
} else {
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
  set arrivals [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]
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
}
