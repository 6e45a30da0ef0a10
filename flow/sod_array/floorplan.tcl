# sod_array floorplan
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/floorplan.tcl
source $common/scan.tcl

read_design_views
read_verilog $::env(NETLIST)
link_design $top_module
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Tiles, west (u_tile[0]) to east
set master [$db findMaster $tile_master]
set tile_width [expr {double([$master getWidth]) / $dbu}]
set tile_height [expr {double([$master getHeight]) / $dbu}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    regexp {\[([0-9]+)\]$} [plain_name [$inst getName]] -> index
    lappend tiles [list $index $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != $tile_count} {
  error "[llength $tiles] tiles found, $tile_count planned"
}

# Top cells by region
# The west port is found by the input ports and names, the east port and
# histogram by the output ports and names, and the rest go to the north strip.
set members {west {} east {} north {}}
foreach bterm [$block getBTerms] {
  set name [plain_name [$bterm getName]]
  if {[string match in_* $name]} {
    dict lappend members west {*}[flops_loading $bterm]
  } elseif {[string match out_* $name]} {
    dict lappend members east {*}[flop_driving $bterm]
  }
}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[regexp $west_regex $name]} {
    dict lappend members west $inst
  } elseif {[regexp $east_regex $name]} {
    dict lappend members east $inst
  }
}
dict for {key insts} $members {
  dict set members $key [lsort -unique $insts]
}
# A level may let the level table's registers claim their neighbours too, so
# that logic shared by the update counter and the east port joins neither column.
set update {}
foreach inst [$block getInsts] {
  if {[regexp $update_regex [plain_name [$inst getName]]]} {
    lappend update $inst
  }
}
if {$update eq {}} {
  error "no cells match $update_regex"
}
if {[info exists update_claims_neighbours] && $update_claims_neighbours} {
  dict set members update $update
}
set members [dict remove [grow_members $members {west east} $grow_passes] update]
set own {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend own $inst
  }
}
set own_area [scan_area $own]
set grouped 0.0
dict for {key insts} $members {
  set area [scan_area $insts]
  set grouped [expr {$grouped + $area}]
  puts [format "cells of %s: %.1f um2 with scan" $key $area]
}
puts [format "cells of no region: %.1f um2 with scan" [expr {$own_area - $grouped}]]

proc share {area {target {}}} {
  global growth_share util_target
  if {$target eq {}} {
    set target $util_target
  }
  return [expr {$area * (1.0 + $growth_share) / $target}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Columns and tile row
set west_width [snap_up [expr {max($west_least, [share [scan_area [dict get $members west]]] / $tile_height)}] $site_width]
set east_width [snap_up [expr {max($east_least, [share [scan_area [dict get $members east]] $east_target] / $tile_height)}] $site_width]
# A speed grade keeps the released columns and strip, so that its die and pins stay where they were
if {[info exists released_columns]} {
  lassign $released_columns west_width east_width
}
set tile_pitch [snap_up [expr {$tile_width + $tile_channel}] $tile_pitch_step]
set channel [expr {$tile_pitch - $tile_width}]
set tile_x0 [snap_up [expr {$core_margin + $west_width + $channel}] $tile_pitch_step]
set tile_y [snap_up $core_margin $tile_y_step]
set east_x0 [expr {$tile_x0 + ($tile_count - 1) * $tile_pitch + $tile_width + $channel}]
set core_x1 [expr {$east_x0 + $east_width}]
set core_width [expr {$core_x1 - $core_margin}]
# The strip takes what the columns leave of the share, because their least
# widths can exceed their own share.
set column_area [expr {($west_width + $east_width) * $tile_height}]
set north_height [snap_up [expr {max($north_least, ([share $own_area] - $column_area) / $core_width)}] $row_height]
if {[info exists released_columns]} {
  set north_height [lindex $released_columns 2]
}
set core_y1 [expr {$tile_y + $tile_height + $north_height}]
set die [list 0 0 [snap_up [expr {$core_x1 + $core_margin}] $tile_pitch_step] [snap_up [expr {$core_y1 + $core_margin}] $tile_y_step]]
puts [format "plan: tile pitch %.3f, channel %.3f, west %.2f, east %.2f, north %.2f um" \
  $tile_pitch $channel $west_width $east_width $north_height]

initialize_floorplan -die_area $die -core_area [list $core_margin $tile_y $core_x1 $core_y1] -site asap7sc7p5t
tile_tracks
set core [$block getCoreArea]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
puts [format "die %.3f x %.3f um" {*}[lrange $die 2 3]]

set index 0
foreach inst $tiles {
  set x [expr {$tile_x0 + $index * $tile_pitch}]
  $inst setOrient R0
  $inst setLocation [um $x] [um $tile_y]
  $inst setPlacementStatus FIRM
  incr index
}

# Channel blockages
set tile_top [expr {$tile_y + $tile_height}]
for {set index 0} {$index <= $tile_count} {incr index} {
  set x1 [expr {$tile_x0 + $index * $tile_pitch}]
  set x0 [expr {$x1 - $channel}]
  create_blockage -region [list $x0 $tile_y $x1 $tile_top]
}

make_region west_port [list $core_margin $tile_y [expr {$tile_x0 - $channel}] $tile_top] [dict get $members west]
make_region east_port [list $east_x0 $tile_y $core_x1 $tile_top] [dict get $members east]

# The level table and its update bus sit at the middle of the strip, so that
# no tile is more than half the row away from the bus register. Left free, the
# placer pulls them to the register port at the east end.
set update_width [snap_up [expr {[share [scan_area $update]] / ($core_y1 - $tile_top)}] $site_width]
set middle [expr {($core_margin + $core_x1) / 2.0}]
make_region update [list [expr {$middle - $update_width / 2.0}] $tile_top \
  [expr {$middle + $update_width / 2.0}] $core_y1] $update

# Pins in line with the tile pins they feed or take
proc tile_pin_y {inst pin} {
  global dbu
  set mterm [[$inst getMaster] findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "$pin is not a pin of [[$inst getMaster] getName]"
  }
  set box [$mterm getBBox]
  lassign [$inst getLocation] x y
  return [expr {double($y + ([$box yMin] + [$box yMax]) / 2) / $dbu}]
}
set first [lindex $tiles 0]
set last [lindex $tiles end]
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
set leftovers {west {} east {}}
foreach bterm [$block getBTerms] {
  set name [plain_name [$bterm getName]]
  set edge {}
  if {[regexp {^in_data\[(\d+)\]$} $name -> bit]} {
    set twin [list $first "smp_in_data\[$bit\]" west 0]
  } elseif {$name eq "in_valid"} {
    set twin [list $first smp_in_valid west 0]
  } elseif {[regexp {^out_llr\[(\d+)\]$} $name -> bit]} {
    set twin [list $last "llr_out_data\[$bit\]" east $die_x1]
  } elseif {$name eq "out_valid"} {
    set twin [list $last llr_out_valid east $die_x1]
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> way bit]} {
    set edge [expr {$way eq "in" ? "west" : "east"}]
    if {$bit < 16} {
      set twin [list [expr {$way eq "in" ? $first : $last}] "scan_$way\[$bit\]" $edge \
        [expr {$way eq "in" ? 0 : $die_x1}]]
    } else {
      dict lappend leftovers $edge [$bterm getName]
      continue
    }
  } else {
    continue
  }
  lassign $twin inst pin edge x
  place_edge_pin [$bterm getName] [expr {$edge eq "west" ? $west_layer : $east_layer}] $edge \
    [list $x [tile_pin_y $inst $pin]]
}
spread_pins [dict get $leftovers west] $west_layer west $tile_top $core_y1
spread_pins [dict get $leftovers east] $east_layer east $tile_top $core_y1

# North pins
# rst_n, clk and scan_en sit at the middle. The register port's pins go over
# its logic at the east end of the strip, next to the bins, because pins at the
# middle would pull about 70 register wires along the strip.
set middle_pins [concat [port_bits rst_n] [port_bits clk] [port_bits scan_en]]
spread_pins $middle_pins $north_layer north [expr {$middle - 1.0}] [expr {$middle + 1.0}]
set register_pins {}
foreach base {cfg_rst_n cfg_clk reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata} {
  lappend register_pins {*}[port_bits $base]
}
set register_span [expr {[llength $register_pins] * $north_pin_pitch}]
spread_pins $register_pins $north_layer north [expr {$core_x1 - $register_span}] $core_x1

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -not [lmap bpin [$bterm getBPins] {$bpin getPlacementStatus}] NONE] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "pins left unplaced: [lrange $unplaced 0 9]"
}

# Taps, with a halo of one channel so that none lands in a channel
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $channel -halo_width_y 0
report_utilization floorplan
save_stage 1_floorplan
