# Scan twins of the kit's flops
# SDFH and SDFL keep the drive strength and, like DFFHQN and DFFLQN, have QN only.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x\d+)(_ASAP7_75t_\w+)$} $master_name -> edge drive tail]} {
    return SDF${edge}${drive}${tail}
  }
  return {}
}

proc is_flop_master {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_scan_master {master} {
  return [regexp {^SDF[HL]x\d+_} [$master getName]]
}

# Cell area after the swap, in um2
proc scan_area {insts} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne {}} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc scan_cell_area {block} {
  return [scan_area [$block getInsts]]
}

# Scan swap
# Each instance keeps its name and nets. SI is tied by one tie cell per bank of
# flops in name order until stitching replaces it. The tie nets are
# dont_touch, because repair would otherwise give each SI a separate tie cell.
proc swap_scan_flops {enable_port tie_master bank_size} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set tie [$db findMaster $tie_master]
  set tie_pin [lindex [lmap term [$tie getMTerms] {
    expr {[$term getSigType] eq "SIGNAL" ? [$term getName] : [continue]}
  }] 0]

  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne {}} {
      lappend flops [list [$inst getName] $inst]
    }
  }
  set flops [lsort -dictionary -index 0 $flops]

  set swapped 0
  set tie_net {}
  foreach entry $flops {
    set inst [lindex $entry 1]
    set name [lindex $entry 0]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    [$scan findITerm SE] connect $enable_net

    if {$swapped % $bank_size == 0} {
      set index [expr {$swapped / $bank_size}]
      set tie_inst [odb::dbInst_create $block $tie scan_tie_$index]
      set tie_net [odb::dbNet_create $block scan_tie_net_$index]
      [$tie_inst findITerm $tie_pin] connect $tie_net
      if {$group ne "NULL"} {
        $group addInst $tie_inst
      }
    }
    [$scan findITerm SI] connect $tie_net
    incr swapped
  }
  foreach net [$block getNets] {
    if {[string match scan_tie_net_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $swapped
}

proc count_plain_flops {} {
  set plain 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_flop_master $master] && ![is_scan_master $master]} {
      incr plain
    }
  }
  return $plain
}

# Stitching by location

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Clock port behind a register
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {$bterms ne {}} {
      return [[lindex $bterms 0] getName]
    }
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
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return {}
    }
  }
  return {}
}

# Serpentine order over columns
# Columns are the given width in um, up the even ones and down the odd.
proc serpentine {insts column} {
  set column [expr {$column * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set index [expr {int(floor(double($x) / $column))}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Clock gate of a register, or {}
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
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
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return {}
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# Serpentine order, one clock gate at a time
# The chain moves on to the gate with the nearest end and enters it there. A
# hop between two gates' flops is timed over two tree branches that part above
# the gates, where the derates take more than the common path gives back, and
# even a hop of a few um then needs a hold cell. In place order alone, 367 of
# the 382 scan hops with a hold cell in the top's east column and 884 of 968
# in the tile joined flops of two gates.
proc gate_serpentine {insts column x y} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [clock_gate $inst] $inst
  }
  set runs {}
  dict for {gate members} $groups {
    lappend runs [serpentine $members $column]
  }
  set order {}
  while {$runs ne {}} {
    set best {}
    set best_distance {}
    set index 0
    foreach run $runs {
      foreach end {0 1} {
        lassign [inst_center [lindex $run [expr {$end ? "end" : 0}]]] end_x end_y
        set distance [expr {abs($end_x - $x) + abs($end_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $index $end]
          set best_distance $distance
        }
      }
      incr index
    }
    lassign $best index end
    set run [lindex $runs $index]
    set runs [lreplace $runs $index $index]
    if {$end} {
      set run [lreverse $run]
    }
    lappend order {*}$run
    lassign [inst_center [lindex $run end]] x y
  }
  return $order
}

# Lock-up latch behind a scan_in net
# Timing-driven placement may have buffered the net.
proc lockup_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set next [[output_iterm $inst] getNet]
      }
    }
    set net $next
  }
  return {}
}

# Nearest flop, taken from the pool
proc nearest_flop {pool_name x y} {
  upvar $pool_name pool
  set best {}
  set best_distance {}
  dict for {inst center} $pool {
    lassign $center flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict unset pool $best
  return $best
}

# Chain exit point
# The scan_out pin behind the latch, or the latch itself.
proc chain_exit {latch} {
  set net [[output_iterm $latch] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {$ports ne {}} {
      return [bterm_center [lindex $ports 0]]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[output_iterm $inst] getNet]
      }
    }
    set net $next
  }
  return [inst_center $latch]
}

# One chain
proc stitch_chain {bterm latch flops} {
  set block [ord::get_db_block]
  set chain [string map {[ _ ] {}} [$bterm getName]]
  set enter [$latch findITerm D]
  set net [$enter getNet]
  $enter disconnect
  set index 0
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${chain}_link_$index]
      $output connect $net
    }
    incr index
  }
  $enter connect $net
}

# Chains of each clock
# A scan_in port that feeds a lock-up latch starts a chain on the flops of the
# latch's clock. Each chain starts at the free flop nearest its scan_in pin and
# ends at the one nearest its scan_out pin, because the end hops have the
# tightest budgets. The chains of one clock share its flops in bands of equal
# count from the top down.
proc stitch_scan_chains {column} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set latch [lockup_behind [$bterm getNet]]
    if {$latch ne {}} {
      dict lappend chains [clock_root $latch] [list $bterm $latch]
    }
  }
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_master [$inst getMaster]]} {
      dict lappend flops [clock_root $inst] $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match scan_tie_net_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }

  set stitched 0
  dict for {clock members} $chains {
    if {$clock eq {} || ![dict exists $flops $clock]} {
      error "no scan flops on the clock of the lock-up latches [lmap chain $members {[lindex $chain 1] getName}]"
    }
    set members [lmap chain $members {
      lassign [bterm_center [lindex $chain 0]] x y
      list $y {*}$chain
    }]
    set members [lsort -integer -decreasing -index 0 $members]
    set pool [dict create]
    foreach inst [dict get $flops $clock] {
      dict set pool $inst [inst_center $inst]
    }
    set ends {}
    foreach chain $members {
      lassign $chain y bterm latch
      set head [nearest_flop pool {*}[bterm_center $bterm]]
      set tail [nearest_flop pool {*}[chain_exit $latch]]
      lappend ends [list $head $tail]
    }
    set rest [lmap entry [lsort -integer -decreasing -index 1 [lmap {inst center} $pool {list $inst [lindex $center 1]}]] {lindex $entry 0}]
    set count [llength $members]
    set total [llength $rest]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set end [expr {($index + 1) * $total / $count}]
      set band [lrange $rest $start [expr {$end - 1}]]
      set start $end
      lassign [lindex $members $index] y bterm latch
      lassign [lindex $ends $index] head tail
      set order [concat [list $head] [gate_serpentine $band $column {*}[inst_center $head]] [list $tail]]
      stitch_chain $bterm $latch $order
      puts [format "scan: %s, %d flops on %s" [$bterm getName] [llength $order] $clock]
      incr stitched [llength $order]
    }
  }

  # Tie cells that the stitching freed
  set removed 0
  foreach net [$block getNets] {
    if {![string match scan_tie_net_* [$net getName]]} {
      continue
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
      incr removed
    }
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[is_scan_master [$inst getMaster]]} {
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL" || [string match scan_tie_net_* [$net getName]]} {
        incr left
      }
    }
  }
  puts "scan: $stitched flops stitched, $removed tie cells removed, $left flops left off the chains"
  if {$left > 0} {
    error "$left scan flops are on no chain"
  }
}
