# Cell counts of both levels
if {[llength $argv] != 4} {
    puts stderr "usage: tclsh tools/synth_counts.tcl TILE_DIR ARRAY_DIR TILE_DIR ARRAY_DIR (ENGINES 2, then 1)"
    exit 2
}

proc read_summary {dir level} {
    set channel [open $dir/$level.summary.txt]
    set figures [dict create]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $channel

    # Target slack from the closing note
    set channel [open $dir/synth.log]
    set log [read $channel]
    close $channel
    if {[regexp {FLOW-040\][^\n]*met with (-?[0-9.]+) ps to spare} $log -> slack]} {
        dict set figures estimate_ps $slack
    } elseif {[regexp {FLOW-040\][^\n]*missed by ([0-9.]+) ps} $log -> slack]} {
        dict set figures estimate_ps -$slack
    } else {
        error "$dir/synth.log has no closing note FLOW-040"
    }
    return $figures
}

set tiles 16
set rows {}
foreach {engines tile_dir array_dir} [list 2 {*}[lrange $argv 0 1] 1 {*}[lrange $argv 2 3]] {
    set tile [read_summary $tile_dir sod_tile]
    set top [read_summary $array_dir sod_array]
    if {[dict get $top tile_instances] != $tiles} {
        error "$array_dir holds [dict get $top tile_instances] tile instances, not $tiles"
    }
    set total {}
    foreach key {cells area_um2 flops slvt_cells} {
        dict set total $key [expr {$tiles * [dict get $tile $key] + [dict get $top $key]}]
    }
    set share [expr {100.0 * [dict get $total slvt_cells] / [dict get $total cells]}]
    set tile_share [expr {100.0 * [dict get $tile slvt_cells] / [dict get $tile cells]}]
    lappend rows [list $engines \
        [dict get $tile cells] [dict get $top cells] [dict get $total cells] \
        [format %.0f [dict get $total area_um2]] [dict get $total flops] \
        [format %.1f $tile_share] [format %.1f $share] \
        [dict get $tile estimate_ps] [dict get $top estimate_ps] \
        [dict get $tile worst_slack_ps] [dict get $top worst_slack_ps]]
}

set heads {engines tile_cells top_cells total_cells total_area_um2 total_flops
           tile_slvt_pct total_slvt_pct tile_estimate_ps top_estimate_ps
           tile_netlist_slack_ps top_netlist_slack_ps}
puts [join $heads \t]
foreach row $rows {
    puts [join $row \t]
}
