# Kit, libraries and stage databases for both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set results $::env(RESULTS)
file mkdir $results

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/$::env(LEVEL)/settings.tcl

# Threshold flavours
# They are read from the netlist, so that repairs stay on the flavours that
# synthesis used.
proc netlist_flavours {netlist} {
  set text [read [open $netlist]]
  set flavours {}
  foreach tag {R L SL} {
    if {[regexp "_ASAP7_75t_${tag}\\s" $text]} {
      lappend flavours $tag
    }
  }
  if {$flavours eq {}} {
    error "no kit cells found in $netlist"
  }
  return $flavours
}

proc read_kit_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}

# Kit Liberty of one corner
proc read_kit_liberty {corner args} {
  global lib_dir
  set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  foreach tag {R L SL} {
    foreach {group stamp} $stamps {
      read_liberty {*}$args $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${stamp}.lib.gz
    }
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
  }
}

proc read_design_views {} {
  read_kit_lefs
  foreach lef [block_lefs] {
    read_lef $lef
  }
  read_kit_liberty SS
  foreach lib [block_libs] {
    read_liberty $lib
  }
}

proc block_lefs {} {
  if {[info exists ::env(BLOCK_LEFS)]} {
    return $::env(BLOCK_LEFS)
  }
  return {}
}

proc block_libs {} {
  if {[info exists ::env(BLOCK_LIBS)]} {
    return $::env(BLOCK_LIBS)
  }
  return {}
}

# Cells that repairs may not pick
# DFFHQx4 has no scan twin, and the xp and x1p cells crowd the pins.
proc set_flow_dont_use {} {
  set blocked {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *DC_ASAP7*}
  set flavours [netlist_flavours $::env(NETLIST)]
  foreach tag {R L SL} {
    if {[lsearch -exact $flavours $tag] < 0} {
      lappend blocked *_ASAP7_75t_$tag
    }
  }
  set_dont_use $blocked
}

# Constraints, wires and derates for timing at SS in func
proc read_timing_setup {} {
  global platform_dir
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  set_timing_derate -late [expr {1.0 + $::ocv_share}]
  set_timing_derate -early [expr {1.0 - $::ocv_share}]
  set_flow_dont_use
}

proc func_mode {} {
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    set_case_analysis 0 $scan_enable
  }
}

proc open_stage {name} {
  global results
  read_design_views
  read_db $results/$name.odb
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Utilization for the log
proc report_utilization {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set blocked [expr {$blocked + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  set cell_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set blocked [expr {$blocked + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  set own [expr {$core_area - $blocked}]
  puts [format "%s: %d cells, %.1f um2 of cells, %.1f um2 own core, utilization %.1f%%" \
    $label $count $cell_area $own [expr {100.0 * $cell_area / $own}]]
}
