# Worst setup slack at SS by path class of a routed tile, for the run records
# Environment: LEVEL, RESULTS (7_final.odb and final.spef), NETLIST, SDC, CLASS_TABLE (output)
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl

read_kit_lefs
read_kit_liberty SS
read_db $results/7_final.odb
set ::clock_tree_built 1
read_timing_setup
func_mode
read_spef $results/final.spef

# Classes by start and end point, first match wins
set classes {
  {LLR minimum tree}            {u_llr\.sum}                 {u_llr\.minimum_q}
  {LLR rounding into reorder}   {u_llr\.minimum_q}           {u_reorder\.}
  {store read into LLR sums}    {store_read|u_store\.}       {u_llr\.sum}
  {engine control}              {post_valid|pre_valid|u_control\.} {u_(backward|forward|llr)\.}
  {warm-up compare-select}      {u_warm_(forward|backward)\.} {u_warm_(forward|backward)\.state}
  {main compare-select}         {u_(forward|backward)\.}     {u_(forward|backward)\.state}
  {warm-up into main loop}      {u_warm_backward\.}          {u_backward\.state}
  {branch metric inputs}        {u_control\.}                {u_branch_metric\.branch}
  {chain inputs}                {^(smp|llr)_in_}             {.}
  {chain outputs}               {.}                          {^(smp|llr)_out_}
  {north pins}                  {^(rst|level_|tile_id)}      {.}
  {scan heads from scan_in}     {^scan_in}                   {.}
  {lock-up latches to scan_out} {.}                          {^scan_out}
  {other}                       {.}                          {.}
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
set worst [dict create]
set count [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  foreach {name start_pattern end_pattern} $classes {
    if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $start $end]
      }
      dict incr count $name
      break
    }
  }
}

set out [open $::env(CLASS_TABLE) w]
puts $out "class\tendpoints\tworst_slack_ps\tstartpoint\tendpoint"
foreach {name start_pattern end_pattern} $classes {
  if {[dict exists $worst $name]} {
    lassign [dict get $worst $name] slack start end
    puts $out [format "%s\t%d\t%.1f\t%s\t%s" $name [dict get $count $name] $slack $start $end]
  }
}
close $out
puts [read [open $::env(CLASS_TABLE)]]
