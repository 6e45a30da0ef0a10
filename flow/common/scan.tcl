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

# Cell area as it will stand after the swap, in um2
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

# Swap every flop for its scan twin
# The instance keeps its name and nets. SE goes to the scan enable and SI to a
# tie cell shared by a bank of flops in name order, which stitching replaces.
# The tie nets are dont_touch, or repair would give every SI a tie cell of its own.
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
