# Synthesis of one level at SS
lassign $argv level package out_dir threads
if {$level ni {sod_tile sod_array} || $package eq "" || $out_dir eq "" || ![string is integer -strict $threads]} {
    error "usage: gatesyn tools/synth.tcl sod_tile|sod_array PACKAGE OUT_DIR THREADS"
}
set sources [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/sod_pkg.sv]
file mkdir $out_dir
set_thread_count $threads

# SS libraries
# LVT is read first because it sets the units, and SLVT serves the late paths.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out of the netlist
# Flops without a scan twin (Q outputs, asynchronous set and reset) are barred,
# because the scan swap after the floorplan replaces each DFFHQN with its SDFH
# twin. The scan flops are barred too, to keep their mux free for the chains.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDFH* SDFL*}

# Registers as written
# Constant and equal registers stay, so that the netlist pairs with the RTL
# register by register, and no register holds its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set read_options [list -top $level]
if {$level eq "sod_array"} {
    lappend read_options -blackbox sod_tile
}
read_rtl {*}$read_options $package {*}$sources

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Unstitched scan chains
# Until the chains are stitched during placement, the lock-up latches join
# scan_in straight to scan_out. That path does not exist in the layout, and as
# a miss it would slow the whole clock.
set unstitched_in [get_ports -quiet scan_in*]
set unstitched_out [get_ports -quiet scan_out*]
if {[llength $unstitched_in]} {
    set_false_path -from $unstitched_in
}
if {[llength $unstitched_out]} {
    set_false_path -to $unstitched_out
}

# Instantiated clock gates kept
# This includes the gates that are always open.
set gates [get_cells -quiet *.u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
synthesize -stages $out_dir/stages

# Summary for the cell counts
set boxes [get_cells -quiet -filter "ref_name == sod_tile"]
set all_cells [get_cells *]
set area 0.0
foreach cell $all_cells {
    if {[get_property $cell ref_name] ne "sod_tile"} {
        set area [expr {$area + [get_property $cell area]}]
    }
}
set summary [open $out_dir/$level.summary.txt w]
puts $summary "cells [expr {[llength $all_cells] - [llength $boxes]}]"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "flops [llength [get_cells -quiet -filter {ref_name =~ DFF*}]]"
puts $summary "latches [llength [get_cells -quiet -filter {ref_name =~ DLL* || ref_name =~ DHL*}]]"
puts $summary "clock_gates [llength [get_cells -quiet -filter {ref_name =~ ICG*}]]"
puts $summary "slvt_cells [llength [get_cells -quiet -filter {ref_name =~ *_SL}]]"
puts $summary "tile_instances [llength $boxes]"
puts $summary "worst_slack_ps [format %.1f [worst_slack -max]]"
close $summary

# Reports
report_results > $out_dir/$level.results.txt
report_cell_usage -flat > $out_dir/$level.cells.txt
report_estimate -path_count 4 > $out_dir/$level.estimate.txt
report_checks -path_count 20 > $out_dir/$level.paths.txt
report_self_check > $out_dir/$level.self_check.txt

# Netlist and equivalence reference
write_netlist $out_dir/$level.v
write_register_record $out_dir/$level.registers.tsv
write_reference -findings $out_dir/$level.ref.findings $out_dir/$level.ref.v
