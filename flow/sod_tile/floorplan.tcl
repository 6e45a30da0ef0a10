# sod_tile floorplan
set common [file dirname [file dirname [file normalize [info script]]]]/common
source $common/setup.tcl
source $common/floorplan.tcl
source $common/scan.tcl

read_design_views
read_verilog $::env(NETLIST)
link_design $top_module
set block [ord::get_db_block]

# Outline from the area after the scan swap
set site_width 0.054
set row_height 0.27
set sites [expr {int(floor(($tile_width - 2 * $core_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set cell_area [scan_cell_area $block]
set taps_per_row [expr {2 + int($core_width / $tap_distance)}]
set tap_area [expr {0.108 * $row_height}]
set area_per_row [expr {$core_width * $util_target - $taps_per_row * $tap_area}]
set rows [expr {int(ceil($cell_area * (1.0 + $growth_share) / $area_per_row / $row_height))}]
set rows [expr {$rows + $rows % 2}]
puts [format "outline: %.1f um2 of cells with scan ask for %d rows of %d sites, frozen at %d" \
  $cell_area $rows $sites $tile_rows]
set rows $tile_rows

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
tile_tracks
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}] \
  core_x0 core_y0 core_x1 core_y1
puts [format "die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Engines by name, chain registers by the edge pins they drive, and the
# north registers by the north pins they load
set members {engine_0 {} engine_1 {} chain_west {} chain_east {} north {}}
foreach inst [$block getInsts] {
  if {[regexp $engine_regex [plain_name [$inst getName]] -> engine] && $engine in {0 1}} {
    dict lappend members engine_$engine $inst
  }
}
foreach bterm [$block getBTerms] {
  set name [plain_name [$bterm getName]]
  if {[string match smp_out_* $name]} {
    dict lappend members chain_west {*}[flop_driving $bterm]
  } elseif {[string match llr_out_* $name]} {
    dict lappend members chain_east {*}[flop_driving $bterm]
  }
}
foreach base {level_write level_index level_value rst tile_id} {
  foreach pin [port_bits $base] {
    dict lappend members north {*}[flops_loading [$block findBTerm $pin]]
  }
}
dict for {key insts} $members {
  dict set members $key [lsort -unique $insts]
}
foreach engine {0 1} {
  if {[dict get $members engine_$engine] eq {}} {
    error "no cells of engine $engine match $engine_regex"
  }
}
set members [grow_members $members {engine_0 engine_1 chain_west chain_east} $grow_passes]

# Fence sizes
# Each fence is sized for its members at the target, and the band between the
# engines holds the rest, because the placer closes every region to other
# cells.
proc fence_share {members name} {
  global growth_share util_target
  return [expr {[scan_area [dict get $members $name]] * (1.0 + $growth_share) / $util_target}]
}
proc rows_for {area width} {
  global row_height
  return [expr {int(ceil($area / $width / $row_height)) * $row_height}]
}
proc sites_for {area height} {
  global site_width
  return [expr {int(ceil($area / $height / $site_width)) * $site_width}]
}
set north_y [expr {$core_y1 - max($north_band, [rows_for [fence_share $members north] $core_width])}]
set span [expr {$north_y - $core_y0}]
set engine_x0 [expr {$core_x0 + max($west_strip, [sites_for [fence_share $members chain_west] $span])}]
set engine_x1 [expr {$core_x1 - max($east_strip, [sites_for [fence_share $members chain_east] $span])}]
set engine_width [expr {$engine_x1 - $engine_x0}]
set engine_0_y [expr {$north_y - [rows_for [fence_share $members engine_0] $engine_width]}]
set engine_1_y [expr {$core_y0 + [rows_for [fence_share $members engine_1] $engine_width]}]
# A speed grade keeps the released fence edges, since the edge pins follow them
if {[info exists released_fences]} {
  lassign $released_fences north_y engine_x0 engine_x1 engine_0_y engine_1_y
}
if {$engine_1_y >= $engine_0_y} {
  error "the engine fences overlap"
}
# Middle of the free band
# The pin halves meet here, so that each symbol pin lies beside its engine.
set middle_y [expr {$engine_1_y + round(($engine_0_y - $engine_1_y) / 2.0 / $row_height) * $row_height}]
set gap_low [expr {$middle_y - $engine_gap / 2.0}]
set gap_high [expr {$middle_y + $engine_gap / 2.0}]
puts [format "free band between the engines: %.2f um" [expr {$engine_0_y - $engine_1_y}]]

set boxes [dict create \
  engine_0 [list $engine_x0 $engine_0_y $engine_x1 $north_y] \
  engine_1 [list $engine_x0 $core_y0 $engine_x1 $engine_1_y] \
  chain_west [list $core_x0 $core_y0 $engine_x0 $north_y] \
  chain_east [list $engine_x1 $core_y0 $core_x1 $north_y] \
  north [list $core_x0 $north_y $core_x1 $core_y1]]
dict for {name box} $boxes {
  make_region $name $box [dict get $members $name]
}

# West and east pins
# Symbols 0-15 run down engine 0's half and 16-31 down engine 1's. Each east
# pin takes the track of its west twin, so both sides are placed from one list.
set halves [list \
  [list 0 $gap_high $north_y] \
  [list 1 $core_y0 $gap_low]]
foreach half $halves {
  lassign $half engine low high
  set west {}
  set east {}
  for {set symbol [expr {16 * $engine}]} {$symbol < 16 * ($engine + 1)} {incr symbol} {
    foreach bit [lrange [port_bits smp_in_data] [expr {6 * $symbol}] [expr {6 * $symbol + 5}]] {
      lappend west $bit
      lappend east [string map {smp_in smp_out} $bit]
    }
    foreach bit [lrange [port_bits llr_in_data] [expr {12 * $symbol}] [expr {12 * $symbol + 11}]] {
      lappend west $bit
      lappend east [string map {llr_in llr_out} $bit]
    }
  }
  # top of the half first
  spread_pins [lreverse $west] $west_layer west $low $high
  spread_pins [lreverse $east] $east_layer east $low $high
}
set west {}
set east {}
foreach base {smp_in_valid smp_in_tag llr_in_valid scan_in} {
  foreach bit [port_bits $base] {
    lappend west $bit
    lappend east [string map {_in _out} $bit]
  }
}
spread_pins $west $west_layer west $gap_low $gap_high
spread_pins $east $east_layer east $gap_low $gap_high

# North pins, with the clock in the middle
set update [concat [port_bits level_write] [port_bits level_index] [port_bits level_value]]
set north [concat [lrange $update 0 4] [port_bits tile_id] [port_bits rst] [port_bits clk] \
  [port_bits scan_en] [lrange $update 5 end]]
spread_pins $north $north_layer north $core_x0 $core_x1

set placed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      incr placed
    }
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "$placed of [llength [$block getBTerms]] pins placed"
}

insert_taps $tap_distance
report_utilization floorplan
save_stage 1_floorplan
