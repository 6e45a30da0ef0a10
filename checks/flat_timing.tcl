# Flat timing of the tile-to-tile paths: setup at SS, hold at FF (CORNER), one corner a session
set check_name flat_timing
set check_dir [file dirname [file normalize [info script]]]

if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) ne ""} {
  source $check_dir/flat_self_test.tcl
  exit [run_self_test $check_dir/flat_timing.tcl]
}

source $check_dir/flat_design.tcl

if {$corner eq "SS"} {
  set delay max
  set check setup
} else {
  set delay min
  set check hold
}

# Registers by owner: u_tile[k] or the top
set owners [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set owner top
  regexp {^(u_tile\[\d+\])/} $name -> owner
  dict lappend owners $owner $cell
}
foreach owner [list top {*}$tile_instances] {
  if {![dict exists $owners $owner]} {
    cannot_run "$owner has no registers"
  }
}

proc timing_paths {from to} {
  global delay
  return [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# Paths are sorted into chains by the register that launches them
proc chain_of {startpoint} {
  if {[regexp {smp_out_} $startpoint]} {
    return sample
  }
  if {[regexp {llr_out_} $startpoint]} {
    return LLR
  }
  if {[regexp {lockup} $startpoint]} {
    return scan
  }
  return other
}

set label "$check at $corner, $source_label, $clock_label"
set failures 0

proc report_group {name paths expected} {
  global failures label
  set groups [dict create]
  foreach chain $expected {
    dict set groups $chain {}
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set chain [expr {$expected eq "all" ? "all" : [chain_of $start]}]
    dict lappend groups $chain [list [get_property $path slack] $start [get_full_name [get_property $path endpoint]]]
  }
  dict for {chain entries} $groups {
    set violations 0
    set worst {}
    foreach entry $entries {
      lassign $entry slack
      if {$slack < 0} {
        incr violations
      }
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst $entry
      }
    }
    set problems {}
    if {![llength $entries]} {
      lappend problems "no timed path"
    }
    if {$violations} {
      lappend problems "$violations endpoints violate"
    }
    if {$chain eq "other" && [llength $entries]} {
      lappend problems "paths that leave no chain register"
    }
    set verdict [expr {[llength $problems] ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    set worst_text [expr {$worst eq {} ? "-" : [format "%.1f ps (%s -> %s)" {*}$worst]}]
    puts [format "%-30s %-6s endpoints %4d  worst slack %s  limit >= 0  %s%s" $name $chain [llength $entries] \
            $worst_text $verdict [expr {[llength $problems] ? "  ([join $problems {, }])" : ""}]]
  }
}

puts "flat_timing: $label"

# Top into the first tile and out of the last
set first [lindex $tile_instances 0]
set last [lindex $tile_instances end]
report_group "top -> $first" [timing_paths [concat [dict get $owners top] [all_inputs]] [dict get $owners $first]] all
report_group "$last -> top" [timing_paths [dict get $owners $last] [concat [dict get $owners top] [all_outputs]]] all

# Every hop of the row
for {set index 0} {$index < [llength $tile_instances] - 1} {incr index} {
  set west [lindex $tile_instances $index]
  set east [lindex $tile_instances [expr {$index + 1}]]
  report_group "$west -> $east" [timing_paths [dict get $owners $west] [dict get $owners $east]] {sample LLR scan}
}

if {$failures} {
  puts "flat_timing: FAIL ($failures groups, $label)"
  exit 1
}
puts "flat_timing: PASS ($label)"
exit 0
