# Self-test of the flat timing checks: a row of 16 small tiles, run in sessions of their own

# Tile of three chain registers. With skew set, flop smp_out_valid_q takes its clock
# through ten more buffers than the others.
proc small_tile {path skew} {
  set lines {}
  lappend lines "module sod_tile(clk, scan_en, smp_in_valid, smp_out_valid, llr_in_valid, llr_out_valid, scan_in, scan_out);"
  lappend lines "  input clk, scan_en, smp_in_valid, llr_in_valid, scan_in;"
  lappend lines "  output smp_out_valid, llr_out_valid, scan_out;"
  lappend lines "  wire clk_root, clk_late, smp_qn, llr_qn, scan_qn, tie;"
  lappend lines "  BUFx2_ASAP7_75t_L u_clk_root (.A(clk), .Y(clk_root));"
  set late clk_root
  if {$skew} {
    for {set index 0} {$index < 10} {incr index} {
      lappend lines "  wire clk_delay_$index;"
      lappend lines "  BUFx2_ASAP7_75t_L u_clk_delay_$index (.A($late), .Y(clk_delay_$index));"
      set late clk_delay_$index
    }
  }
  lappend lines "  TIELOx1_ASAP7_75t_L u_tie (.L(tie));"
  lappend lines "  DFFHQNx1_ASAP7_75t_L \\u_capture.smp_out_valid_q  (.CLK($late), .D(smp_in_valid), .QN(smp_qn));"
  lappend lines "  INVx1_ASAP7_75t_L u_smp_out (.A(smp_qn), .Y(smp_out_valid));"
  lappend lines "  DFFHQNx1_ASAP7_75t_L \\u_reorder.llr_out_valid_q  (.CLK(clk_root), .D(llr_in_valid), .QN(llr_qn));"
  lappend lines "  INVx1_ASAP7_75t_L u_llr_out (.A(llr_qn), .Y(llr_out_valid));"
  lappend lines "  SDFHx1_ASAP7_75t_L u_scan_q (.CLK(clk_root), .D(tie), .SE(scan_en), .SI(scan_in), .QN(scan_qn));"
  lappend lines "  DLLx1_ASAP7_75t_L \\g_lockup.u_lockup.u_latch  (.CLK(clk_root), .D(scan_qn), .Q(scan_out));"
  lappend lines "endmodule"
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# Top: a port register before tile 0 and after tile 15, tiles joined in a row
proc small_array {path} {
  set lines {}
  lappend lines "module sod_array(clk, scan_en, in_valid, out_valid, scan_in, scan_out);"
  lappend lines "  input clk, scan_en, in_valid, scan_in;"
  lappend lines "  output out_valid, scan_out;"
  lappend lines "  wire in_qn, in_q, out_qn;"
  lappend lines "  DFFHQNx1_ASAP7_75t_L u_west_q (.CLK(clk), .D(in_valid), .QN(in_qn));"
  lappend lines "  INVx1_ASAP7_75t_L u_west_out (.A(in_qn), .Y(in_q));"
  for {set k 0} {$k <= 16} {incr k} {
    lappend lines "  wire smp_$k, llr_$k, scan_$k;"
  }
  lappend lines "  INVx1_ASAP7_75t_L u_west_buffer (.A(in_qn), .Y(smp_0));"
  lappend lines "  TIELOx1_ASAP7_75t_L u_llr_tie (.L(llr_0));"
  lappend lines "  BUFx2_ASAP7_75t_L u_scan_in (.A(scan_in), .Y(scan_0));"
  for {set k 0} {$k < 16} {incr k} {
    set next [expr {$k + 1}]
    lappend lines "  sod_tile \\u_tile\[$k\]  (.clk(clk), .scan_en(scan_en), .smp_in_valid(smp_$k), .smp_out_valid(smp_$next),\
      .llr_in_valid(llr_$k), .llr_out_valid(llr_$next), .scan_in(scan_$k), .scan_out(scan_$next));"
  }
  lappend lines "  DFFHQNx1_ASAP7_75t_L u_east_q (.CLK(clk), .D(llr_16), .QN(out_qn));"
  lappend lines "  INVx1_ASAP7_75t_L u_east_out (.A(out_qn), .Y(out_valid));"
  lappend lines "  BUFx2_ASAP7_75t_L u_scan_out (.A(scan_16), .Y(scan_out));"
  lappend lines "endmodule"
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# One lumped net a level, enough for read_spef to take the file
proc small_spef {path design net driver} {
  set channel [open $path w]
  puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\
    \n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\
    \n*L_UNIT 1 UH\n"
  puts $channel "*D_NET $net 0.5\n*CONN\n*I $driver O\n*CAP\n1 $net 0.5\n*END\n"
  close $channel
}

proc small_sdc {path period} {
  set channel [open $path w]
  puts $channel "create_clock -name clk -period $period \[get_ports clk\]"
  puts $channel "set_case_analysis 0 \[get_ports scan_en\]"
  puts $channel "set_input_delay 0 -clock clk \[get_ports {in_valid scan_in}\]"
  puts $channel "set_output_delay 0 -clock clk \[get_ports {out_valid scan_out}\]"
  close $channel
}

# Runs the check in a child session per case and compares its exit code
proc run_self_test {script} {
  set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] flat_self_test_[pid]]
  file mkdir $folder
  small_tile $folder/tile.v 0
  small_tile $folder/skewed_tile.v 1
  small_array $folder/array.v
  small_spef $folder/tile.spef sod_tile clk_root u_clk_root:Y
  small_spef $folder/array.spef sod_array in_qn u_west_q:QN
  small_sdc $folder/good.sdc 952
  small_sdc $folder/fast.sdc 20
  set common [list CORNER SS PARASITICS spef TILE_SPEF $folder/tile.spef ARRAY_SPEF $folder/array.spef \
                ARRAY_NETLIST $folder/array.v CHECK_WORK $folder]
  if {[string match *clock_skew* $script]} {
    set cases [list \
      "equal clock paths" [list TILE_NETLIST $folder/tile.v SDC $folder/good.sdc] 0 \
      "ten buffers of skew inside each tile" [list TILE_NETLIST $folder/skewed_tile.v SDC $folder/good.sdc] 1 \
      "missing tile SPEF" [list TILE_NETLIST $folder/tile.v SDC $folder/good.sdc TILE_SPEF $folder/none.spef] 1]
  } else {
    set cases [list \
      "952 ps period" [list TILE_NETLIST $folder/tile.v SDC $folder/good.sdc] 0 \
      "20 ps period, every hop misses setup" [list TILE_NETLIST $folder/tile.v SDC $folder/fast.sdc] 1 \
      "missing tile SPEF" [list TILE_NETLIST $folder/tile.v SDC $folder/good.sdc TILE_SPEF $folder/none.spef] 1]
  }
  set wrong 0
  set count 0
  foreach {label settings expected} $cases {
    incr count
    set environment [list env SELF_TEST= {*}[lmap {name value} [dict merge $common $settings] {string cat $name = $value}]]
    set status [catch {exec {*}$environment [info nameofexecutable] -threads 2 -no_init -no_splash -exit $script \
                         2>@1} output options]
    set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
    if {![string is integer -strict $code]} {
      set code 1
    }
    puts "self-test case: $label (expect exit $expected)"
    foreach line [split $output \n] {
      if {[regexp {^(flat_timing|clock_skew|top|u_tile|array)} $line]} {
        puts "    $line"
      }
    }
    set verdict [expr {$code == $expected ? "as expected" : "WRONG"}]
    puts "self-test $label: exit $code, $verdict"
    incr wrong [expr {$code != $expected}]
  }
  file delete -force $folder
  puts "self-test: [expr {$count - $wrong}] passed, $wrong failed"
  return [expr {$wrong ? 1 : 0}]
}
