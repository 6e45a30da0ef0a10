# Hand-off netlists linked flat from the kit Liberty of one corner
set check_name netlist_load
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]
set tiles 16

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

set corner [setting CORNER SS]
set tile_netlist [setting TILE_NETLIST $root/build/sod_tile/pnr/final.v]
set array_netlist [setting ARRAY_NETLIST $root/build/sod_array/pnr/final.v]
if {$corner ni {SS TT FF}} {
  cannot_run "CORNER is SS, TT or FF, not $corner"
}

# Kit Liberty, every flavour
set libraries {}
foreach tag {R L SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${stamp}.lib.gz
  }
  lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
}
foreach path [concat $libraries [list $tile_netlist $array_netlist]] {
  need_file $path
}
foreach library $libraries {
  if {[catch {read_liberty $library} error]} {
    cannot_run "read_liberty $library: $error"
  }
}
puts "inputs: [llength $libraries] kit Liberty files at $corner, $tile_netlist, $array_netlist"

foreach netlist [list $tile_netlist $array_netlist] {
  if {[catch {read_verilog $netlist} error]} {
    cannot_run "read_verilog $netlist: $error"
  }
}
if {[catch {link_design sod_array} error]} {
  cannot_run "link_design sod_array: $error"
}

# Leaf instances
# The linker keeps an unknown cell or module as an empty box with only a warning, so every leaf
# is looked up in the Liberty here.
set leaves 0
set top_leaves 0
set unknown [dict create]
set per_tile [dict create]
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  set name [get_full_name $instance]
  if {[regexp {^(u_tile\[\d+\])/} $name -> owner]} {
    dict incr per_tile $owner
  } else {
    incr top_leaves
  }
  if {[$instance liberty_cell] eq "NULL"} {
    dict lappend unknown [get_property $instance ref_name] $name
  }
}
$iterator finish

set failures 0
proc item {text passed} {
  if {!$passed} {
    incr ::failures
  }
  puts "$text  [expr {$passed ? "pass" : "FAIL"}]"
}

set tile_cells [get_cells -quiet -filter "ref_name == sod_tile" *]
set tile_names [lsort -dictionary [lmap cell $tile_cells {get_full_name $cell}]]
set wanted {}
for {set index 0} {$index < $tiles} {incr index} {
  lappend wanted "u_tile\[$index\]"
}
item "tile instances: [llength $tile_cells] ([lindex $tile_names 0] to [lindex $tile_names end])  expected $tiles" \
  [expr {$tile_names eq $wanted}]

set counts [lsort -unique -integer [dict values $per_tile]]
set listed [expr {[llength $counts] ? [join $counts {, }] : "none"}]
item "leaf instances per tile: $listed in [dict size $per_tile] tiles  expected one count in $tiles" \
  [expr {[llength $counts] == 1 && [dict size $per_tile] == $tiles}]
puts "leaf instances in the top level: $top_leaves"
puts "flat leaf instances: $leaves"

set missing 0
dict for {cell instances} $unknown {
  incr missing [llength $instances]
  puts "unknown cell $cell: [llength $instances] instances, such as [lindex $instances 0]"
}
item "leaf instances without a Liberty cell: $missing of $leaves  expected 0" [expr {$missing == 0 && $leaves > 0}]

if {$failures} {
  puts "$check_name: FAIL"
  exit 1
}
puts "$check_name: PASS"
exit 0
