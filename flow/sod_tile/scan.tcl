# sod_tile scan flop swap
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/scan.tcl

open_stage 1_floorplan

set swapped [swap_scan_flops $scan_enable $scan_tie $scan_tie_bank]
puts "scan: $swapped flops swapped, [count_plain_flops] plain flops left"
if {[count_plain_flops] > 0} {
  error "flops without a scan twin remain"
}

report_utilization scan
save_stage 2_scan
