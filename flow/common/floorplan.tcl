# Floorplan and placement procs for both levels

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Track positions of a layer within a span, in um
proc track_positions {layer axis low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set coords [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set inside {}
  foreach coord $coords {
    set value [expr {double($coord) / $dbu}]
    if {$value >= $low && $value <= $high} {
      lappend inside $value
    }
  }
  return $inside
}

# Pin on a die edge, its shape inside the die
# place_pin centres the shape on the location, so a pin centred on the edge
# would stand out of the outline by half its length. It is placed once to
# learn that length and then moved in by it.
proc place_edge_pin {pin layer edge location} {
  place_pin -pin_name $pin -layer $layer -location $location
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
  lassign $location x y
  switch $edge {
    west  { set x [expr {$x + double([$die xMin] - [$box xMin]) / $dbu}] }
    east  { set x [expr {$x - double([$box xMax] - [$die xMax]) / $dbu}] }
    north { set y [expr {$y - double([$box yMax] - [$die yMax]) / $dbu}] }
    south { set y [expr {$y + double([$die yMin] - [$box yMin]) / $dbu}] }
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y]
}

# Spread pins evenly over the tracks of a span
proc spread_pins {pins layer edge low high} {
  if {$pins eq {}} {
    return
  }
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set tracks [track_positions $layer $axis $low $high]
  set count [llength $pins]
  if {[llength $tracks] < $count} {
    error "$count pins need more than the [llength $tracks] $layer tracks from $low to $high"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach pin $pins {
    set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
    }
    place_edge_pin $pin $layer $edge $location
    incr index
  }
}

# Port bits of a bus in index order, or the scalar port itself
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[regexp {^(.*)\[(\d+)\]$} [plain_name $name] -> stem index] && $stem eq $base} {
      lappend bits [list $index $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Flop behind a port, through at most two buffers or inverters
proc flop_driving {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    set net {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# Flops that load a port's net, through at most two buffers or inverters
proc flops_loading {bterm} {
  set flops {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && $nets ne {}} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $flops]
}

# Region with one box and a group for its cells
proc make_region {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %s: %d cells in {%.2f %.2f %.2f %.2f}" $name [llength $members] $x0 $y0 $x1 $y1]
  return $region
}

# Unnamed logic joins a growing region
# A cell joins only when no cell of another region shares a net with it.
proc grow_members {members growing passes} {
  set block [ord::get_db_block]
  set owner [dict create]
  dict for {key insts} $members {
    foreach inst $insts {
      dict set owner $inst $key
    }
  }
  # Each pass judges by the owners of the pass before, so that no region gains
  # from the order of the cells.
  for {set pass 0} {$pass < $passes} {incr pass} {
    set joins {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $owner $inst] || [$master getType] ne "CORE"
          || [regexp {^(DFF|SDF|DLL|ICG)} [$master getName]]} {
        continue
      }
      set keys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $owner $neighbour]} {
            lappend keys [dict get $owner $neighbour]
          }
        }
      }
      set keys [lsort -unique $keys]
      if {[llength $keys] == 1 && [lindex $keys 0] in $growing} {
        lappend joins $inst [lindex $keys 0]
      }
    }
    # Shared logic stays out
    # A cell whose neighbour joins another region in the same pass is shared
    # (such as terms of the level table that both engines read). Both stay out,
    # so that no net spans two fences.
    set joining [dict create {*}$joins]
    set shared [dict create]
    dict for {inst key} $joining {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $joining $neighbour] && [dict get $joining $neighbour] ne $key} {
            dict set shared $inst 1
            dict set shared $neighbour 1
          }
        }
      }
    }
    set joined 0
    dict for {inst key} $joining {
      if {[dict exists $shared $inst]} {
        continue
      }
      dict set owner $inst $key
      dict lappend members $key $inst
      incr joined
    }
    if {$joined == 0} {
      break
    }
  }
  return $members
}

proc tile_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
  align_tracks
}

proc insert_taps {distance} {
  tapcell -distance $distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
}

# Repair cells inside a fence join its group
# The placer keeps other cells out of a region, and the legalizer would carry
# them out of the fence, away from their nets.
proc adopt_fenced_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {$groups eq {}} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "fences: $adopted repair cells joined the group they stand in"
}

# Placement, stitching and repair
proc place_level {} {
  global place_density scan_column setup_margin

  # Chains from a placement without timing
  global_placement -density $place_density
  stitch_scan_chains $scan_column

  global_placement -timing_driven -density $place_density
  report_utilization global_placement

  estimate_parasitics -placement

  # scan_en still needs a buffer tree, although case analysis holds it in func
  repair_design -case_ports
  report_utilization repair_design

  repair_timing -setup -setup_margin $setup_margin
  adopt_fenced_cells
  report_utilization repair_timing

  detailed_placement
  improve_placement
  check_placement -verbose
  report_utilization detailed_placement
}
