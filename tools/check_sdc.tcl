# Constraint check of a synthesized netlist at SS, run by laypnr
foreach name {CHECK_TOP CHECK_NETLISTS CHECK_SDC CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_sdc: $name is not set"
        exit 2
    }
}
set report $::env(CHECK_REPORT)
set failures {}

# Libraries and netlist
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
# CHECK_NETLISTS gives the top netlist last
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Queries that find nothing
# Each query of the SDC is wrapped so that a pattern that matches nothing
# fails, also where other patterns of the same list do match.
proc check_patterns {query words} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -glob -- $word {
            -of_objects {
                return
            }
            -filter - -hsc {
                lappend options $word [lindex $words [incr index]]
            }
            -quiet {
                return
            }
            -* {
                lappend options $word
            }
            default {
                lappend patterns {*}$word
            }
        }
    }
    foreach pattern $patterns {
        if {![llength [::check_sdc_$query -quiet {*}$options $pattern]]} {
            lappend ::failures "$query $pattern matches nothing"
        }
    }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::check_sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        check_patterns QUERY $args
        return [::check_sdc_QUERY {*}$args]
    }]
}

# Exceptions as read
# Bounds and false paths are recorded, so that each can be traced to paths
# after reading.
set exceptions {}
foreach command {set_max_delay set_false_path} {
    rename $command ::check_sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND $args]
        ::check_sdc_COMMAND {*}$args
    }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks set_max_delay set_false_path} {
    rename $command {}
    rename ::check_sdc_$command $command
}

# Each exception must cover timed paths
set covered 0
foreach exception $exceptions {
    lassign $exception command words
    set selection {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -from - -to - -through {
                lappend selection $word [lindex $words [incr index]]
            }
        }
    }
    # A hold false path is traced by its setup side, which its bound keeps timed.
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        set names {}
        foreach {option objects} $selection {
            set first [lmap object [lrange $objects 0 1] {get_full_name $object}]
            lappend names $option "[join $first { }][expr {[llength $objects] > 2 ? { ..} : {}}]"
        }
        lappend failures "$command $names covers no path"
    } else {
        incr covered
    }
}

# Setup of the constraints
check_setup -verbose > $report.setup
set channel [open $report.setup]
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
    lappend failures "check_setup: [lindex [split $setup_text \n] 0]"
}

# Unstitched scan chains
# These paths are left out of the slack figures below, but not out of the
# checks above, because they do not exist in the layout. A synthesized netlist
# has no scan flops yet, and its lock-up latches join scan_in straight to
# scan_out (and, across levels read together, each other).
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
set lockup_inputs [get_pins -hierarchical -quiet *lockup*.u_latch/D]
if {[llength $lockup_inputs]} {
    set_false_path -to $lockup_inputs
}

# Worst paths at SS with ideal clocks
report_checks -path_delay max -group_path_count 10 -format full -fields {fanout} > $report.paths
report_checks -path_delay min -group_path_count 5 > $report.hold
report_checks -unconstrained -path_delay max -group_path_count 5 > $report.unconstrained
report_wns > $report.slack
report_tns >> $report.slack

# Verdict
set channel [open $report w]
puts $channel "exceptions $covered of [llength $exceptions] cover paths"
puts $channel "scan ports and [llength $lockup_inputs] lock-up latch inputs left out of the slack figures: the chains are not stitched yet"
puts $channel "worst setup slack [format %.1f [sta::worst_slack -max]]"
puts $channel "worst hold slack [format %.1f [sta::worst_slack -min]]"
foreach failure $failures {
    puts $channel "FAIL $failure"
}
puts $channel [expr {[llength $failures] ? "SDC CHECK FAIL" : "SDC CHECK PASS"}]
close $channel
puts "check_sdc: [llength $failures] failures, report in $report"
exit [expr {[llength $failures] ? 1 : 0}]
