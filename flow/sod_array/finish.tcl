# sod_array fill, final checks and outputs
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/backend.tcl

# clk registers of the top
proc own_clock_pins {} {
  global tile_master
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne $tile_master} {
      lappend pins $pin
    }
  }
  return $pins
}

open_clocked_stage 6_route
finish_level own_clock_pins
