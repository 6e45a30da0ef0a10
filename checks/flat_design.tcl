# Flat array for timing: the top and 16 tile netlists at one corner, with their parasitics,
# or the top with the tiles as their Liberty view

set check_root [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts "$::check_name: FAIL, cannot run: $message"
  exit 1
}

proc need_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    cannot_run "missing input: $path"
  }
}

proc in_openroad {} {
  return [expr {[info commands ::ord::get_db] ne ""}]
}

# Kit libraries of one corner
proc read_corner_liberty {corner} {
  global platform_dir
  set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  foreach tag {R L SL} {
    foreach {group stamp} $stamps {
      set lib $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${stamp}.lib.gz
      need_file $lib
      read_liberty $lib
    }
    set lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
    need_file $lib
    read_liberty $lib
  }
}

proc read_kit_lefs {} {
  global platform_dir
  need_file $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    need_file $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}

# Component locations of a DEF: {name {x y orient}}, names without DEF escapes
proc def_components {path} {
  need_file $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  # Plain string search, since a lazy regexp over a whole DEF takes minutes in Tcl
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text $start]
  if {$start < 0 || $end < 0 || ![scan [string range $text $start+1 $start+40] "COMPONENTS %d ;" count]} {
    cannot_run "$path: no COMPONENTS section"
  }
  set body [string range $text [string first ";" $text $start]+1 $end]
  set found [dict create]
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {![regexp {^- (\S+) (\S+)(.*)$} $statement -> name master rest]} {
      cannot_run "$path: unparsed component: [string range $statement 0 80]"
    }
    if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $rest -> x y orient]} {
      cannot_run "$path: component $name is not placed"
    }
    dict set found [string map {\\ {}} $name] [list $x $y $orient $master]
  }
  if {[dict size $found] != $count} {
    cannot_run "$path: COMPONENTS declares $count entries, [dict size $found] read"
  }
  return $found
}

# Places every instance of the flat block as its level's DEF has it, tiles at their origins
proc place_from_defs {tile_def array_def} {
  set tile [def_components $tile_def]
  set top [def_components $array_def]
  set block [ord::get_db_block]
  set placed 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_tile\[\d+\])/(.*)$} $name -> owner inner]} {
      if {![dict exists $top $owner] || ![dict exists $tile $inner]} {
        cannot_run "$name is in neither DEF"
      }
      lassign [dict get $top $owner] origin_x origin_y tile_orient
      if {$tile_orient ne "N"} {
        cannot_run "$owner is placed $tile_orient, and only N (R0) is handled"
      }
      lassign [dict get $tile $inner] x y orient
      set x [expr {$x + $origin_x}]
      set y [expr {$y + $origin_y}]
    } elseif {[dict exists $top $name]} {
      lassign [dict get $top $name] x y orient
    } else {
      cannot_run "$name is in neither DEF"
    }
    $inst setOrient [string map {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
  }
  return $placed
}

# Leaf pins a clock port drives directly
proc root_fanout {port} {
  set count 0
  foreach net [get_nets -quiet $port] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        incr count
      }
    }
  }
  return $count
}

# Load the session
# CORNER is SS, TT or FF and MODE func or shift. PARASITICS is spef (the routed levels) or
# estimate (placed DEFs, openroad only). TILE_VIEW names a tile Liberty view that stands in for
# the tile netlists and their SPEF.
set corner [setting CORNER ""]
if {$corner ni {SS TT FF}} {
  cannot_run "set CORNER to SS, TT or FF (one corner a session)"
}
set mode [setting MODE func]
if {$mode ni {func shift}} {
  cannot_run "MODE is func or shift, not $mode"
}
set parasitics [setting PARASITICS spef]
set tile_view [setting TILE_VIEW ""]
set work [setting CHECK_WORK $check_root/build/checks/timing]
set sdc_file [setting SDC $check_root/constraints/sod_array.$mode.sdc]
set tiles 16
file mkdir $work

if {$tile_view ne ""} {
  if {$parasitics ne "spef"} {
    cannot_run "a tile view is timed with the top SPEF only"
  }
  set array_netlist [setting ARRAY_NETLIST $check_root/build/sod_array/pnr/final.v]
  set array_spef [setting ARRAY_SPEF $check_root/build/sod_array/pnr/final.spef]
  set input_files [list $tile_view $array_netlist $array_spef $sdc_file]
  foreach path $input_files {
    need_file $path
  }
  set source_label "tile view [file tail $tile_view], top SPEF"
} elseif {$parasitics eq "spef"} {
  set tile_netlist [setting TILE_NETLIST $check_root/build/sod_tile/pnr/final.v]
  set array_netlist [setting ARRAY_NETLIST $check_root/build/sod_array/pnr/final.v]
  set tile_spef [setting TILE_SPEF $check_root/build/sod_tile/pnr/final.spef]
  set array_spef [setting ARRAY_SPEF $check_root/build/sod_array/pnr/final.spef]
  set input_files [list $tile_netlist $array_netlist $tile_spef $array_spef $sdc_file]
  foreach path $input_files {
    need_file $path
  }
  set source_label "SPEF"
} elseif {$parasitics eq "estimate"} {
  if {![in_openroad]} {
    cannot_run "the placement estimate needs openroad"
  }
  set tile_def [setting TILE_DEF $check_root/build/sod_tile/pnr/4_place.def]
  set array_def [setting ARRAY_DEF $check_root/build/sod_array/pnr/4_place.def]
  set tile_lef [setting TILE_LEF $check_root/build/sod_tile/views/sod_tile.lef]
  set input_files [list $tile_def $array_def $tile_lef $sdc_file]
  foreach path $input_files {
    need_file $path
  }
  # The netlists come from the placed DEFs, each written in a session of its own
  set tile_netlist $work/sod_tile.placed.v
  set array_netlist $work/sod_array.placed.v
  foreach {def netlist lefs} [list $tile_def $tile_netlist {} $array_def $array_netlist [list $tile_lef]] {
    set script $work/[file rootname [file tail $netlist]].tcl
    set channel [open $script w]
    puts $channel "source $check_root/checks/def_netlist.tcl"
    puts $channel [list write_level_netlist $platform_dir $lefs $def $netlist]
    close $channel
    if {[catch {exec [info nameofexecutable] -threads 2 -no_init -no_splash -exit $script \
                  > $netlist.log 2>@1} error]} {
      cannot_run "writing $netlist from $def failed: see $netlist.log"
    }
    need_file $netlist
  }
  set source_label "placement estimate from [file tail $tile_def] and [file tail $array_def], no SPEF"
} else {
  cannot_run "PARASITICS is spef or estimate, not $parasitics"
}

# read_spef -path needs the tile instances kept as hierarchy. The timer keeps them with -hier
# when the design links from Liberty alone, so the cell LEFs are read only for the estimate.
if {$parasitics eq "estimate"} {
  read_kit_lefs
}
read_corner_liberty $corner
if {$tile_view ne ""} {
  if {[catch {read_liberty $tile_view} error]} {
    cannot_run "read_liberty $tile_view: $error"
  }
} else {
  read_verilog $tile_netlist
}
read_verilog $array_netlist
set link_options [expr {[in_openroad] && $parasitics eq "spef" && $tile_view eq "" ? "-hier" : ""}]
if {[catch {link_design {*}$link_options sod_array} error]} {
  cannot_run "link_design: $error"
}

set channel [open $array_netlist]
set tile_instances [lsort -dictionary -unique [regexp -all -inline {sod_tile\s+\\?u_tile\[\d+\]} [read $channel]]]
close $channel
set tile_instances [lsort -dictionary [lmap entry $tile_instances {lindex [string map {\\ {}} $entry] 1}]]
if {[llength $tile_instances] != $tiles} {
  cannot_run "the array holds [llength $tile_instances] tile instances, not $tiles"
}

if {$parasitics eq "spef"} {
  if {[catch {read_spef $array_spef} error]} {
    cannot_run "read_spef $array_spef: $error"
  }
  if {$tile_view eq ""} {
    foreach instance $tile_instances {
      if {[catch {read_spef -path $instance $tile_spef} error]} {
        cannot_run "read_spef -path $instance $tile_spef: $error"
      }
    }
  }
} else {
  set placed [place_from_defs $tile_def $array_def]
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "flat design: $placed instances placed from the DEFs, parasitics estimated from placement"
}

# Clocks are propagated once a tree stands, and stay ideal before
set unbuffered_limit 64
set clock_tree 1
foreach port {clk cfg_clk} {
  if {[llength [get_ports -quiet $port]] && [root_fanout $port] > $unbuffered_limit} {
    set clock_tree 0
  }
}
set ::clock_tree_built $clock_tree
if {[catch {read_sdc $sdc_file} error]} {
  cannot_run "read_sdc $sdc_file: $error"
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
  set clock_label "propagated clocks"
} else {
  set clock_label "ideal clocks (no clock tree yet)"
}
puts "flat design: $mode mode, corner $corner, $source_label, $clock_label"
puts "flat design: inputs [join [lmap path $input_files {file normalize $path}] {, }]"

# The SDC's port budgets count from the mean clock arrival at the registers this session sees
if {[info commands mean_clock_arrival] ne ""} {
  set means [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]}]
  puts "flat design: mean clock arrival of the port budgets: [join $means {, }]"
}
