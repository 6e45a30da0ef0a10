# Flat timing of the top-to-tile and tile-to-tile paths in one mode (MODE): setup at SS, hold at FF, both at TT
set check_name flat_timing
set check_dir [file dirname [file normalize [info script]]]

if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) ne ""} {
  source $check_dir/flat_self_test.tcl
  exit [run_self_test $check_dir/flat_timing.tcl]
}

source $check_dir/flat_design.tcl

set checks [dict get {SS setup TT {setup hold} FF hold} $corner]

# Registers by owner: u_tile[k] or the top. With a tile view the tile itself is the register.
set owners [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set owner top
  regexp {^(u_tile\[\d+\])(?:/|$)} $name -> owner
  dict lappend owners $owner $cell
}
foreach owner [list top {*}$tile_instances] {
  if {![dict exists $owners $owner]} {
    cannot_run "$owner has no registers"
  }
}

proc timing_paths {from to check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  return [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# Paths are sorted into chains by the register that launches them, or by the tile pin it drives
proc chain_of {startpoint} {
  if {[regexp {smp_out_} $startpoint]} {
    return sample
  }
  if {[regexp {llr_out_} $startpoint]} {
    return LLR
  }
  if {[regexp {lockup|^u_tile\[\d+\]/scan_out(\[\d+\])?$} $startpoint]} {
    return scan
  }
  return other
}

set label "$mode mode, [join $checks { and }] at $corner, $source_label, $clock_label"
set failures 0
set summary [dict create]

# Chain input pins of a tile, each of which must see a timed path from its west neighbour
proc chain_inputs {tile chain} {
  set pattern [dict get {sample smp_in_* LLR llr_in_* scan scan_in*} $chain]
  return [llength [get_pins -quiet $tile/$pattern]]
}

proc report_group {check name paths expected {east ""} {total ""}} {
  global failures summary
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
    if {$east ne "" && $chain ne "other"} {
      set inputs [chain_inputs $east $chain]
      if {[llength $entries] < $inputs} {
        lappend problems "fewer endpoints than the $inputs input pins of $east"
      }
    }
    set verdict [expr {[llength $problems] ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    set worst_text [expr {$worst eq {} ? "-" : [format "%.1f ps (%s -> %s)" {*}$worst]}]
    puts [format "%-5s %-28s %-6s endpoints %4d  worst slack %s  limit >= 0  %s%s" $check $name $chain \
            [llength $entries] $worst_text $verdict [expr {[llength $problems] ? "  ([join $problems {, }])" : ""}]]

    # Totals of each chain over the hops, and of the top into the tiles
    set kind [expr {$total ne "" ? $total : $chain eq "all" ? $name : $chain}]
    set count [llength $entries]
    if {[dict exists $summary $check $kind]} {
      lassign [dict get $summary $check $kind] previous_count previous_worst
      incr count $previous_count
      if {$worst eq {} || ($previous_worst ne {} && [lindex $previous_worst 0] < [lindex $worst 0])} {
        set worst $previous_worst
      }
    }
    dict set summary $check $kind [list $count $worst]
  }
}

puts "flat_timing: $label"
set last [lindex $tile_instances end]
set hops [expr {[llength $tile_instances] - 1}]

foreach check $checks {
  # Top into every tile, the north strip into all of them, and out of the last
  foreach tile $tile_instances {
    report_group $check "top -> $tile" [timing_paths [concat [dict get $owners top] [all_inputs]] \
                                           [dict get $owners $tile] $check] all "" "top -> tiles"
  }
  report_group $check "$last -> top" [timing_paths [dict get $owners $last] \
                                         [concat [dict get $owners top] [all_outputs]] $check] all

  # Every hop of the row
  for {set index 0} {$index < $hops} {incr index} {
    set west [lindex $tile_instances $index]
    set east [lindex $tile_instances [expr {$index + 1}]]
    report_group $check "$west -> $east" [timing_paths [dict get $owners $west] [dict get $owners $east] $check] \
      {sample LLR scan} $east
  }
}

# Worst path of each chain over the whole row
foreach check $checks {
  foreach kind [list "top -> tiles" sample LLR scan other "$last -> top"] {
    if {![dict exists $summary $check $kind]} {
      continue
    }
    lassign [dict get $summary $check $kind] count worst
    set name $kind
    if {$kind in {sample LLR scan other}} {
      set name "$kind, $hops hops"
    } elseif {$kind eq "top -> tiles"} {
      set name "top -> [llength $tile_instances] tiles"
    }
    set worst_text [expr {$worst eq {} ? "-" : [format "%.1f ps (%s -> %s)" {*}$worst]}]
    puts [format "summary %-5s %-5s %-2s %-20s endpoints %5d  worst slack %s" $mode $check $corner $name $count \
            $worst_text]
  }
}

if {$failures} {
  puts "flat_timing: FAIL ($failures groups, $label)"
  exit 1
}
puts "flat_timing: PASS ($label)"
exit 0
