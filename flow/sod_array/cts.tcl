# sod_array clock trunk, register trees and repair
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/backend.tcl

# Tiles by their final views
# The placement's DEF is read rather than its database, so that the tiles take
# the final abstract instead of the one that placement read.
read_corner_views
read_def $results/4_place.def
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
read_timing_setup
func_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Fences released
# The pass of routability-driven placement also clears the crowding at the
# east end of the north strip, where the placed top overflowed on M2 to M6
# next to tile 15.
release_fences

set_wire_rc -clock -layer M5
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L

proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc iterm_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Trunk node over a list of {x iterm} tile pins
proc add_trunk_node {pins input name} {
  global trunk_buffer strip_y trunk_nodes
  set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins]))}]
  set node [add_clock_buffer $trunk_buffer clk_trunk_$name $x $strip_y $input]
  set output [[$node findITerm Y] getNet]
  lappend trunk_nodes [list $name $x $output]
  if {[llength $pins] == 1} {
    set iterm [lindex $pins 0 1]
    $iterm disconnect
    $iterm connect $output
    return
  }
  set half [expr {[llength $pins] / 2}]
  add_trunk_node [lrange $pins 0 [expr {$half - 1}]] $output ${name}0
  add_trunk_node [lrange $pins $half end] $output ${name}1
}

# Balanced binary trunk along the north strip
# Each node is a buffer over the middle of the tiles below it, and the last
# level drives one tile clk pin each. Tiles 7 and 8 share only the root, which
# the chain hold budget allows for.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
  }
}
set tile_top [[[lindex $tiles 0] getBBox] yMax]
set strip_y [expr {($tile_top + [[$block getCoreArea] yMax]) / 2}]
set strip_y [expr {$strip_y - $strip_y % 270}]
set clock_net [[$block findBTerm clk] getNet]
set tile_pins [lsort -integer -index 0 [lmap tile $tiles {
  set iterm [$tile findITerm clk]
  list [iterm_x $iterm] $iterm
}]]
set own_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne $tile_master} {
    lappend own_pins $iterm
  }
}
set trunk_nodes {}
add_trunk_node $tile_pins $clock_net r
puts "trunk: [llength $trunk_nodes] buffers for [llength $tile_pins] tiles"

# Taps of the top's registers
# Registers west of the middle hang off the root through a west tap and the
# rest through an east tap. A repeater every 60 um carries each tap's clock
# from the root to the middle of its registers, where the tap buffer drives
# the tree built below. Hung off the trunk halves, the tap wires lay over the
# wires to the outer tile groups and slowed tiles 0 to 3 by 17 ps.
set middle [expr {([iterm_x [[lindex $tiles 7] findITerm clk]] + [iterm_x [[lindex $tiles 8] findITerm clk]]) / 2}]
set groups [dict create]
foreach iterm $own_pins {
  dict lappend groups [expr {[iterm_x $iterm] < $middle ? "west" : "east"}] $iterm
}
set root_net [[[$block findInst clk_trunk_r] findITerm Y] getNet]
set root_x [lindex [lsearch -index 0 -inline $trunk_nodes r] 1]
set repeater_distance [expr {60 * [$block getDbUnitsPerMicron]}]
set taps {}
dict for {side iterms} $groups {
  set x [expr {round([tcl::mathop::+ {*}[lmap iterm $iterms {iterm_x $iterm}]] / double([llength $iterms]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap iterm $iterms {iterm_y $iterm}]] / double([llength $iterms]))}]
  set input $root_net
  set hops [expr {int(ceil(abs($x - $root_x) / double($repeater_distance)))}]
  for {set hop 0} {$hop < $hops} {incr hop} {
    set hop_x [expr {round($root_x + ($x - $root_x) * double($hop) / $hops)}]
    set repeater [add_clock_buffer $tap_buffer clk_tap_${side}_$hop $hop_x $strip_y $input]
    set input [[$repeater findITerm Y] getNet]
  }
  set tap [add_clock_buffer $tap_buffer clk_tap_$side $x [expr {$y - $y % 270}] $input]
  set output [[$tap findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  lappend taps $side $tap
  puts "tap $side: [llength $iterms] clock pins, $hops repeaters from the root"
}

global_connect

# Gated trees, then the taps and cfg_clk
# The nets are named, so that the trunk stays as built.
build_gated_trees
set tap_nets [lmap {side tap} $taps {[[$tap findITerm Y] getNet] getName}]
build_clock_tree [concat $tap_nets cfg_clk] BUFx12_ASAP7_75t_L 40
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC)
func_mode
estimate_parasitics -placement

# Tile insertion delay at SS
# It is taken midway between the view's shortest and longest clock path.
proc tile_insertion {lib_file} {
  set text [read [open $lib_file]]
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> row]} {
      error "no ${kind}_clock_tree_path in $lib_file"
    }
    # the fourth index is a 20 ps slew at the clk pin
    lappend values [lindex [split $row ,] 3]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc mean_arrival {pins} {
  sta::worst_slack -max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Register clock pins below a net
proc clock_sinks {net {depth 0}} {
  if {$depth > 32} {
    error "clock network below [$net getName] is deeper than 32 cells"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {$pin in {CLK clk}} {
      lappend sinks [sta::db_to_sta_pin $iterm]
    }
  }
  return $sinks
}

# Tap delay
# A chain of delay buffers ahead of each tap brings the mean arrival at its
# registers to that of the tile registers, which see the clk pin's arrival
# plus the tile's insertion delay. Three rounds absorb the error of the first
# guess at the delay of one buffer.
set insertion [tile_insertion $::env(BLOCK_VIEWS)/${tile_master}_SS.lib]
set tile_clock_pins [lmap entry $tile_pins {sta::db_to_sta_pin [lindex $entry 1]}]
set last [dict create]
set steps [dict create]
foreach {side tap} $taps {
  dict set steps $side 15.0
}
set tolerance 8.0
for {set round 0} {$round < 4} {incr round} {
  set target [expr {[mean_arrival $tile_clock_pins] + $insertion}]
  foreach {side tap} $taps {
    set sinks [clock_sinks [[$tap findITerm Y] getNet]]
    set late [expr {$target - [mean_arrival $sinks]}]
    if {[dict exists $last $side]} {
      lassign [dict get $last $side] before added
      if {$added > 0 && $before - $late > 1.0} {
        dict set steps $side [expr {($before - $late) / $added}]
      }
    }
    set count [expr {$late > $tolerance ? max(1, int(round($late / [dict get $steps $side]))) : 0}]
    dict set last $side [list $late $count]
    puts [format "tap %s round %d: %d registers, %.1f ps before the tiles, %d delay buffers of %.1f ps" \
      $side $round [llength $sinks] $late $count [dict get $steps $side]]
    set box [$tap getBBox]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [list [sta::db_to_sta_pin [$tap findITerm A]]] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name clk_delay_$side -net_name clk_delay_${side}_net
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

repair_clocked_timing
buffer_ports

detailed_placement
check_placement -verbose

# Report
# Across the array the spread counts the tiles' registers by their clk pin
# arrival and the shortest and longest clock paths of the tile view.
estimate_parasitics -placement
set summary [open $reports/5_cts_summary.txt w]
foreach corner {SS FF} {
  set line [corner_timing $corner]
  puts $line
  puts $summary $line
  report_clock_skew -corner $corner -include_internal_latency
}
set tile_arrivals [lmap pin $tile_clock_pins {get_property $pin arrival_max_rise}]
set neighbour 0.0
for {set index 1} {$index < [llength $tile_arrivals]} {incr index} {
  set gap [expr {abs([lindex $tile_arrivals $index] - [lindex $tile_arrivals [expr {$index - 1}]])}]
  set neighbour [expr {max($neighbour, $gap)}]
}
# The tile's registers lie within 22 ps of its insertion delay, half the 40 ps between the
# view's shortest and longest clock path with a small margin.
set tile_early [expr {[tcl::mathfunc::min {*}$tile_arrivals] + $insertion - 22}]
set tile_late [expr {[tcl::mathfunc::max {*}$tile_arrivals] + $insertion + 22}]
set own [lmap pin [concat {*}[lmap {side tap} $taps {clock_sinks [[$tap findITerm Y] getNet]}]] {get_property $pin arrival_max_rise}]
set early [expr {min($tile_early, [tcl::mathfunc::min {*}$own])}]
set late [expr {max($tile_late, [tcl::mathfunc::max {*}$own])}]
puts $summary [format "tile_pin_spread_ps %.1f" [expr {[tcl::mathfunc::max {*}$tile_arrivals] - [tcl::mathfunc::min {*}$tile_arrivals]}]]
puts $summary [format "neighbour_skew_ps %.1f" $neighbour]
puts $summary [format "own_register_spread_ps %.1f" [expr {[tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$own]}]]
puts $summary [format "array_spread_ps %.1f" [expr {$late - $early}]]
close $summary
puts [read [open $reports/5_cts_summary.txt]]
report_corner_paths 5_cts
global_connect
report_utilization cts
save_stage 5_cts
puts "cts: [expr {[clock seconds] - $began}] s"
