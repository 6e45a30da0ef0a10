# Clock skew at the flop clock pins of clk, inside each tile and across the array
set check_name clock_skew
set check_dir [file dirname [file normalize [info script]]]

if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) ne ""} {
  source $check_dir/flat_self_test.tcl
  exit [run_self_test $check_dir/clock_skew.tcl]
}

source $check_dir/flat_design.tcl

set tile_limit 60.0
set array_limit 120.0

# Before the tree the clock is ideal and every arrival is 0, which would pass without meaning
if {!$clock_tree} {
  cannot_run "no clock tree: clk drives [root_fanout clk] pins straight from its port (a tree has at most $unbuffered_limit there)"
}

# Arrival of the rising clock at every flop, midway between early and late
set arrivals [dict create]
set pins [all_registers -clock clk -edge_triggered -clock_pins]
if {![llength $pins]} {
  cannot_run "no flop on clk"
}
foreach pin $pins {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    cannot_run "no clock arrival at $name"
  }
  set owner top
  regexp {^(u_tile\[\d+\])/} $name -> owner
  dict lappend arrivals $owner [list [expr {($early + $late) / 2.0}] $name]
}

set failures 0
proc report_skew {label entries limit} {
  global failures
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set skew [expr {$high - $low}]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $entries]}]
  set verdict [expr {$skew <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-22s flops %6d  arrival %6.1f to %6.1f ps  mean %6.1f ps  skew %6.1f ps  limit %.0f ps  %s  (earliest %s, latest %s)" \
          $label [llength $entries] $low $high $mean $skew $limit $verdict $low_pin $high_pin]
  return $sorted
}

puts "clock_skew: corner $corner, $source_label, $clock_label"
set everything {}
foreach tile $tile_instances {
  if {![dict exists $arrivals $tile]} {
    cannot_run "$tile has no flop on clk"
  }
  report_skew "$tile" [dict get $arrivals $tile] $tile_limit
  lappend everything {*}[dict get $arrivals $tile]
}
if {[dict exists $arrivals top]} {
  lappend everything {*}[dict get $arrivals top]
}
report_skew "array (tiles and top)" $everything $array_limit

# Arrival at each tile's clk pin, taken at the first cells inside the tile
set pin_arrivals {}
foreach tile $tile_instances {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    cannot_run "no cell inside $tile on its clk pin"
  }
  set arrival {}
  foreach pin $loads {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      cannot_run "no clock arrival at [get_full_name $pin]"
    }
    set middle [expr {($early + $late) / 2.0}]
    if {$arrival eq {} || $middle < $arrival} {
      set arrival $middle
    }
  }
  lappend pin_arrivals $arrival
  puts [format "%-22s clk pin arrival %6.1f ps" $tile $arrival]
}
set neighbour_skew 0.0
for {set index 1} {$index < [llength $pin_arrivals]} {incr index} {
  set step [expr {abs([lindex $pin_arrivals $index] - [lindex $pin_arrivals [expr {$index - 1}]])}]
  set neighbour_skew [expr {max($neighbour_skew, $step)}]
}
set sorted [lsort -real $pin_arrivals]
puts [format "%-22s clk pin arrival %6.1f to %6.1f ps  largest step between neighbours %.1f ps" \
        "tile clk pins" [lindex $sorted 0] [lindex $sorted end] $neighbour_skew]

if {$failures} {
  puts "clock_skew: FAIL ($failures items)"
  exit 1
}
puts "clock_skew: PASS"
exit 0
