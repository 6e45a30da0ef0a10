# sod_tile fill, final checks and outputs, or the views of one corner for the top
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/backend.tcl

# Views of one corner
# Each corner runs in a separate session, because a view written with several
# corners loaded takes the slow clock-to-output. The SDC has no driving cell,
# which would otherwise count into every arc.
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

    # Obstructions clipped to the outline
    # On M1 and M2 they stop a rail clearance short of the north edge, where the
    # tile's M1 and M2 end 0.58 um inside. The abstract blocks each layer 42 nm
    # past the outline, which on M1 and M2 met the top's rail and the cells of
    # the strip's first row (1,219 shorts in the top's detailed route).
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
  open_clocked_stage 6_route
  finish_level {all_registers -clock_pins}
}
