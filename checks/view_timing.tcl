# Tile Liberty view against flat timing of the chain hops, one corner (CORNER) and mode (MODE)
set check_name view_timing
set check_dir [file dirname [file normalize [info script]]]
set check_root [file dirname $check_dir]

if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) ne ""} {
  source $check_dir/flat_self_test.tcl
  exit [run_self_test $check_dir/view_timing.tcl]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts "view_timing: FAIL, cannot run: $message"
  exit 1
}

set corner [setting CORNER ""]
if {$corner ni {SS TT FF}} {
  cannot_run "set CORNER to SS, TT or FF (one corner a run)"
}
set mode [setting MODE func]
if {$mode ni {func shift}} {
  cannot_run "MODE is func or shift, not $mode"
}
set views [setting TILE_VIEWS $check_root/build/sod_tile/pnr/views]
set view [setting TILE_LIB $views/sod_tile_$corner.lib]
if {![file exists $view] || [file size $view] == 0} {
  cannot_run "missing input: $view"
}
set timer [setting TIMER ""]
if {$timer eq ""} {
  cannot_run "TIMER is not set"
}
set work [setting CHECK_WORK $check_root/build/checks/timing]
file mkdir $work

# The view may read a slack at most this much better than flat timing of the same hop. On the
# chain hops of the signed-off layout it reads 0.2 to 1.4 ps less setup slack at SS and TT and
# at most 0.3 ps more hold slack at TT and FF, so 2 ps leaves room for the interpolation of its
# tables and no more. The view is made in func mode. In shift mode, where scan_en opens the
# tile's clock gates and the period is 5.0 ns, the hops read the same differences, so the bound
# stays.
# The paths into the first tile and out of the last are printed but not judged. The top's SDC
# counts their port budgets from the mean clock arrival at the registers that the timer sees,
# and with the view it sees the tile clock pins instead of the tile registers, so the two
# sessions time those paths against different references.
set bound [setting VIEW_BOUND 2.0]

# Runs flat_timing.tcl in a session of its own, with or without the view, and reads its lines
proc run_session {name view} {
  global timer check_dir work corner mode means
  set log $work/view_timing_${mode}_${corner}_$name.log
  set command [list env CORNER=$corner MODE=$mode TILE_VIEW=$view SELF_TEST= {*}$timer $check_dir/flat_timing.tcl]
  catch {exec {*}$command > $log.raw 2>@1}
  set channel [open $log.raw]
  set lines [lsearch -all -inline -not [split [read $channel] \n] *STA-1212*]
  close $channel
  file delete $log.raw
  set channel [open $log w]
  puts $channel [join $lines \n]
  close $channel

  set verdict [lsearch -inline -regexp $lines {^flat_timing: (PASS|FAIL)}]
  if {$verdict eq "" || [string match "*cannot run*" $verdict]} {
    cannot_run "the $name session did not finish: [expr {$verdict eq "" ? "no result line" : $verdict}] (see $log)"
  }
  set groups [dict create]
  foreach line $lines {
    if {[regexp {^(setup|hold)\s+(.+?)\s+(all|sample|LLR|scan|other)\s+endpoints\s+(\d+)\s+worst slack (-?[\d.]+) ps \((\S+) -> (\S+)\)} \
           $line -> check group chain count slack start end]} {
      dict set groups [list $check $group $chain] [list $count $slack $start $end]
    } elseif {[regexp {^(setup|hold)\s+.*endpoints} $line]} {
      cannot_run "the $name session has a group without a path: $line"
    }
  }
  if {![dict size $groups]} {
    cannot_run "the $name session reported no group (see $log)"
  }
  set mean [lsearch -inline -regexp $lines {mean clock arrival of the port budgets}]
  if {[regexp {budgets: (.*)$} $mean -> text]} {
    dict set means $name $text
  }
  puts "$name session: $verdict"
  if {[regexp {^flat design: inputs (.*)$} [lsearch -inline -regexp $lines {^flat design: inputs }] -> files]} {
    puts "$name session reads $files"
  }
  return $groups
}

set means [dict create]
set flat [run_session flat ""]
set viewed [run_session view $view]

foreach key [dict keys $viewed] {
  if {![dict exists $flat $key]} {
    cannot_run "the view times [lindex $key 2] paths for [lindex $key 0] of [lindex $key 1], and flat timing none"
  }
}

# Hop kinds: the entry into the first tile, each chain over the hops, the exit from the last
set rows [dict create]
set order {}
dict for {key entry} $flat {
  lassign $key check group chain
  if {![dict exists $viewed $key]} {
    cannot_run "the view times no $chain path for $check of $group"
  }
  lassign $entry flat_count flat_slack flat_start flat_end
  lassign [dict get $viewed $key] view_count view_slack view_start view_end
  set kind [expr {$chain eq "all" ? $group : $chain}]
  set row [list $check $kind]
  if {$row ni $order} {
    lappend order $row
    dict set rows $row [list 0 0 {} {} {} {}]
  }
  lassign [dict get $rows $row] flat_total view_total flat_worst view_worst largest largest_hop
  incr flat_total $flat_count
  incr view_total $view_count
  if {$flat_worst eq {} || $flat_slack < [lindex $flat_worst 0]} {
    set flat_worst [list $flat_slack $flat_start $flat_end]
  }
  if {$view_worst eq {} || $view_slack < [lindex $view_worst 0]} {
    set view_worst [list $view_slack $view_start $view_end]
  }
  set difference [expr {$view_slack - $flat_slack}]
  if {$largest eq {} || $difference > $largest} {
    set largest $difference
    set largest_hop $group
  }
  dict set rows $row [list $flat_total $view_total $flat_worst $view_worst $largest $largest_hop]
}

puts "view_timing: $mode mode at $corner, [file tail $view] against flat timing, bound: the view at most\
      [format %.1f $bound] ps better"
puts [format "%-5s %-18s %11s %11s %11s %12s  %-32s %s" check kind endpoints view flat "view - flat" \
        "most optimistic hop" verdict]
set failures 0
foreach row $order {
  lassign $row check kind
  lassign [dict get $rows $row] flat_total view_total flat_worst view_worst largest largest_hop
  set difference [expr {[lindex $view_worst 0] - [lindex $flat_worst 0]}]
  if {$kind ni {sample LLR scan}} {
    set verdict "not judged, port reference"
  } else {
    set verdict [expr {$difference > $bound || $largest > $bound ? "FAIL" : "pass"}]
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-5s %-18s %5d/%-5d %8.1f ps %8.1f ps %+9.1f ps  %+6.1f ps %-23s %s" $check $kind $view_total \
          $flat_total [lindex $view_worst 0] [lindex $flat_worst 0] $difference $largest $largest_hop $verdict]
}
if {[dict exists $means view] && [dict exists $means flat]} {
  puts "mean clock arrival of the port budgets: view [dict get $means view], flat [dict get $means flat]"
}
foreach row $order {
  lassign $row check kind
  lassign [dict get $rows $row] flat_total view_total flat_worst view_worst
  puts [format "worst %-5s %-18s view %s -> %s, flat %s -> %s" $check $kind [lindex $view_worst 1] \
          [lindex $view_worst 2] [lindex $flat_worst 1] [lindex $flat_worst 2]]
}

if {$failures} {
  puts "view_timing: FAIL (the view is optimistic by more than [format %.1f $bound] ps on $failures\
        chain hop kinds in $mode mode at $corner)"
  exit 1
}
puts "view_timing: PASS ($mode mode at $corner)"
exit 0
