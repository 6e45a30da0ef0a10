# sod_tile functional ECO on the released routed database
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/backend.tcl

read_corner_views
read_db $::env(START_DB)
set ::clock_tree_built 1
read_timing_setup
func_mode
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connections of every net, to find the nets that need new wires
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set start_shapes [net_shapes]
set start_cells [lmap inst [$block getInsts] {$inst getName}]

# Net of a patch handle: a new net, a register pin or a port
proc handle_net {handle} {
  set block [ord::get_db_block]
  lassign $handle kind name pin
  switch -- $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "patch names $name, which the database does not hold"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "unknown patch handle $handle"
    }
  }
  if {$net eq "NULL"} {
    error "no net for patch handle $handle"
  }
  return $net
}

# Old cones cut off at the changed registers
set dead_nets {}
foreach entry $eco_registers {
  lassign $entry name pin handle
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  lappend dead_nets [[$iterm getNet] getName]
  $iterm disconnect
}

# Dead gates
# A net that lost its last load takes its driver with it, as long as the driver
# is combinational, and the driver's inputs are looked at in turn.
set removed_cells 0
while {[llength $dead_nets]} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads} {
    continue
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $master]} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      error "dead net [$net getName] is driven by [$inst getName], which is dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed_cells
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: $removed_cells cells of the old cones removed"

# New cones
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach entry $eco_pins {
  lassign $entry name pin handle
  [[$block findInst $name] findITerm $pin] connect [handle_net $handle]
}
foreach entry $eco_registers {
  lassign $entry name pin handle
  [[$block findInst $name] findITerm $pin] connect [handle_net $handle]
}
global_connect
puts "eco: [llength $new_cells] cells of the new cones added"

# Placement of the new cells
# Each new cell starts at the mean of the pins it reaches that are placed, in
# passes from the registers inward. The legalizer then moves only new cells,
# since every other cell is locked for it.
remove_fillers
set unplaced $new_cells
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer isPlaced]} {
          lassign [$other getAvgXY] ok x y
          if {$ok} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "[llength $waiting] new cells reach no placed cell"
  }
  set unplaced $waiting
}

# Legal places for the new cells
# Each new cell takes the free stretch of its row nearest to where it stands,
# searching rows outward. The router's legalizer is not used, because it
# shifted two locked cells of the released layout by a site.
proc legalize_new_cells {cells} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] [$row getSiteCount] [$row getOrient]]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]

  # Occupied sites of every row
  set moving [dict create]
  foreach inst $cells {
    dict set moving $inst 1
  }
  array set used {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving $inst] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      set first [expr {([$box xMin] - [lindex $rows 0 1]) / $site_width}]
      set last [expr {([$box xMax] - [lindex $rows 0 1] + $site_width - 1) / $site_width}]
      for {set site $first} {$site < $last} {incr site} {
        set used($y,$site) 1
      }
    }
  }

  foreach inst $cells {
    lassign [$inst getLocation] x y
    set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
    set target_row [expr {max(0, min([llength $rows] - 1, round(double($y - [lindex $rows 0 0]) / $row_height)))}]
    set best {}
    for {set step 0} {$step < [llength $rows] && $best eq {}} {incr step} {
      foreach index [list [expr {$target_row - $step}] [expr {$target_row + $step}]] {
        if {$index < 0 || $index >= [llength $rows]} {
          continue
        }
        lassign [lindex $rows $index] row_y row_x sites orient
        set target_site [expr {max(0, min($sites - $width, round(double($x - $row_x) / $site_width)))}]
        for {set shift 0} {$shift < $sites} {incr shift} {
          foreach site [list [expr {$target_site - $shift}] [expr {$target_site + $shift}]] {
            if {$site < 0 || $site + $width > $sites} {
              continue
            }
            set free 1
            for {set i 0} {$i < $width} {incr i} {
              if {[info exists used($row_y,[expr {$site + $i}])]} {
                set free 0
                break
              }
            }
            if {$free} {
              set cost [expr {abs($site - $target_site) * $site_width + $step * $row_height}]
              if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $row_y $row_x $site $orient]
              }
              break
            }
          }
          if {$best ne {} && $shift * $site_width > [lindex $best 0]} {
            break
          }
        }
      }
    }
    if {$best eq {}} {
      error "no free place for [$inst getName]"
    }
    lassign $best cost row_y row_x site orient
    $inst setOrient $orient
    $inst setLocation [expr {$row_x + $site * $site_width}] $row_y
    $inst setPlacementStatus PLACED
    for {set i 0} {$i < $width} {incr i} {
      set used($row_y,[expr {$site + $i}]) 1
    }
  }
  check_placement -verbose
}
legalize_new_cells $new_cells

# Repair of the new paths
# Every cell of the released layout is dont_touch for the repairs, so that
# they size and buffer only the new cones and leave the rest as released.
set held {}
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
corner_slacks placed
report_checks -path_delay max -corner SS -through [get_pins -of_objects [get_cells eco_*]] -format end -group_path_count 5
unset_case_analysis [get_ports scan_en]
repair_design
func_mode
repair_timing -setup -setup_margin 5
repair_hold -hold_margin $::hold_margin_routed -setup_margin 5 -hold_missed_only
foreach inst $held {
  $inst setDoNotTouch 0
}
set start_set [dict create]
foreach name $start_cells {
  dict set start_set $name 1
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_set [$inst getName]]} {
    lappend added $inst
  }
}
legalize_new_cells $added
estimate_parasitics -placement
corner_slacks repaired

# Nets that need new wires
set changed_nets {}
set end_shapes [net_shapes]
dict for {name pins} $end_shapes {
  if {![dict exists $start_shapes $name] || [dict get $start_shapes $name] ne $pins} {
    lappend changed_nets $name
  }
}
puts "eco: [llength $changed_nets] nets to route"
set out [open $results/eco_nets.txt w]
puts $out [join $changed_nets \n]
close $out

# Incremental routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
global_route -start_incremental
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set route_time_limit 2400
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

set drc_report $reports/eco_route_drc_check.rpt
set violations [count_violations $drc_report]
set faults [wiring_faults]
for {set call 0} {$call < 2 && $violations + $faults > 0 && $violations + $faults < 100} {incr call} {
  reroute_faulty_nets $drc_report
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  set violations [count_violations $drc_report]
  set faults [wiring_faults]
}
puts "eco route: $violations violations, $faults wiring faults"

# Extracted timing
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
corner_slacks extracted
report_corner_paths eco
save_stage eco_route
puts "eco: [expr {[clock seconds] - $began}] s"
if {$violations > 0 || $faults > 0} {
  error "$violations routing violations and $faults wiring faults after the ECO"
}

finish_level {all_registers -clock_pins}
