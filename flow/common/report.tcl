# Timing reports at one stage
proc write_timing_reports {folder stage} {
  file mkdir $folder
  set summary $folder/${stage}_summary.txt
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $folder/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $folder/${stage}_hold.rpt
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $folder/${stage}_setup_ends.rpt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set out [open $summary w]
  puts $out [format "wns_ps %.1f" [expr {min($wns, 0.0)}]]
  puts $out [format "worst_setup_slack_ps %.1f" $wns]
  puts $out [format "tns_ps %.1f" $tns]
  puts $out [format "worst_hold_slack_ps %.1f" $hold]
  close $out
  puts [read [open $summary]]
  report_design_area
}
