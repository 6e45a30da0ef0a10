# Self-test of the flat timing checks: a row of 16 small tiles, run in sessions of their own

# Tile of three chain registers and a north register. With skew set, flops smp_out_valid_q
# and rst_q take their clock through ten more buffers than the others.
proc small_tile {path skew} {
  set lines {}
  lappend lines "module sod_tile(clk, rst, scan_en, smp_in_valid, smp_out_valid, llr_in_valid, llr_out_valid, scan_in,\
    scan_out);"
  lappend lines "  input clk, rst, scan_en, smp_in_valid, llr_in_valid, scan_in;"
  lappend lines "  output smp_out_valid, llr_out_valid, scan_out;"
  lappend lines "  wire clk_root, clk_late, smp_qn, llr_qn, scan_qn, rst_qn, tie;"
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
  lappend lines "  DFFHQNx1_ASAP7_75t_L \\u_north.rst_q  (.CLK($late), .D(rst), .QN(rst_qn));"
  lappend lines "  DFFHQNx1_ASAP7_75t_L \\u_reorder.llr_out_valid_q  (.CLK(clk_root), .D(llr_in_valid), .QN(llr_qn));"
  lappend lines "  INVx1_ASAP7_75t_L u_llr_out (.A(llr_qn), .Y(llr_out_valid));"
  lappend lines "  SDFHx1_ASAP7_75t_L u_scan_q (.CLK(clk_root), .D(tie), .SE(scan_en), .SI(scan_in), .QN(scan_qn));"
  lappend lines "  DLLx1_ASAP7_75t_L \\g_lockup.u_lockup.u_latch  (.CLK(clk_root), .D(scan_qn), .Q(scan_out));"
  lappend lines "endmodule"
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# Top: a port register before tile 0 and after tile 15, a strip register into every tile, tiles
# joined in a row
proc small_array {path} {
  set lines {}
  lappend lines "module sod_array(clk, scan_en, in_valid, out_valid, scan_in, scan_out);"
  lappend lines "  input clk, scan_en, in_valid, scan_in;"
  lappend lines "  output out_valid, scan_out;"
  lappend lines "  wire in_qn, in_q, out_qn, tile_rst;"
  lappend lines "  DFFHQNx1_ASAP7_75t_L u_west_q (.CLK(clk), .D(in_valid), .QN(in_qn));"
  lappend lines "  DFFHQNx1_ASAP7_75t_L u_strip_q (.CLK(clk), .D(in_q), .QN(tile_rst));"
  lappend lines "  INVx1_ASAP7_75t_L u_west_out (.A(in_qn), .Y(in_q));"
  for {set k 0} {$k <= 16} {incr k} {
    lappend lines "  wire smp_$k, llr_$k, scan_$k;"
  }
  lappend lines "  INVx1_ASAP7_75t_L u_west_buffer (.A(in_qn), .Y(smp_0));"
  lappend lines "  TIELOx1_ASAP7_75t_L u_llr_tie (.L(llr_0));"
  lappend lines "  BUFx2_ASAP7_75t_L u_scan_in (.A(scan_in), .Y(scan_0));"
  for {set k 0} {$k < 16} {incr k} {
    set next [expr {$k + 1}]
    lappend lines "  sod_tile \\u_tile\[$k\]  (.clk(clk), .rst(tile_rst), .scan_en(scan_en), .smp_in_valid(smp_$k),\
      .smp_out_valid(smp_$next),\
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

# Liberty view of the small tile: every output at delay after its clock edge, every input
# checked with the setup and hold given
proc small_view {path delay setup hold} {
  set lines {}
  lappend lines "library (small_tile_view) {" "  delay_model : table_lookup ;" "  time_unit : \"1ps\" ;"
  lappend lines "  capacitive_load_unit (1, ff) ;" "  voltage_unit : \"1V\" ;" "  current_unit : \"1mA\" ;"
  lappend lines "  pulling_resistance_unit : \"1kohm\" ;" "  nom_voltage : 0.7 ;" "  nom_temperature : 25 ;"
  lappend lines "  nom_process : 1 ;" "  cell (sod_tile) {" "    area : 100 ;"
  lappend lines "    pin (clk) { direction : input ; clock : true ; capacitance : 1 ; }"
  lappend lines "    pin (scan_en) { direction : input ; capacitance : 1 ; }"
  foreach pin {rst smp_in_valid llr_in_valid scan_in} {
    lappend lines "    pin ($pin) {" "      direction : input ;" "      capacitance : 1 ;"
    foreach {type value} [list setup_rising $setup hold_rising $hold] {
      lappend lines "      timing () {" "        related_pin : \"clk\" ;" "        timing_type : $type ;"
      lappend lines "        rise_constraint (scalar) { values (\"$value\") ; }"
      lappend lines "        fall_constraint (scalar) { values (\"$value\") ; }" "      }"
    }
    lappend lines "    }"
  }
  foreach {pin edge} {smp_out_valid rising_edge llr_out_valid rising_edge scan_out falling_edge} {
    lappend lines "    pin ($pin) {" "      direction : output ;" "      timing () {" "        related_pin : \"clk\" ;"
    lappend lines "        timing_type : $edge ;"
    foreach table {cell_rise cell_fall} {
      lappend lines "        $table (scalar) { values (\"$delay\") ; }"
    }
    foreach table {rise_transition fall_transition} {
      lappend lines "        $table (scalar) { values (\"20\") ; }"
    }
    lappend lines "      }" "    }"
  }
  lappend lines "  }" "}"
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

proc small_sdc {path period {scan_en 0} {input_delay 0}} {
  set channel [open $path w]
  puts $channel "create_clock -name clk -period $period \[get_ports clk\]"
  puts $channel "set_case_analysis $scan_en \[get_ports scan_en\]"
  puts $channel "set_input_delay $input_delay -clock clk \[get_ports {in_valid scan_in}\]"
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
  small_sdc $folder/shift.sdc 5000 1
  small_sdc $folder/fast_shift.sdc 20 1
  small_sdc $folder/delayed.sdc 952 0 100
  # Exceptions that hide one hop's sample endpoint, and one tile's north register
  foreach {name cell} {hidden u_tile\\\[3\\\]/u_capture.smp_out_valid_q hidden_north u_tile\\\[9\\\]/u_north.rst_q} {
    file copy $folder/good.sdc $folder/$name.sdc
    set channel [open $folder/$name.sdc a]
    puts $channel "set_false_path -to \[get_cells {$cell}\]"
    close $channel
  }
  small_view $folder/pessimistic.lib 150 100 100
  small_view $folder/optimistic.lib 0 -300 -300
  file mkdir $folder/views
  file copy $folder/pessimistic.lib $folder/views/sod_tile_SS.lib
  set common [list CORNER SS MODE func PARASITICS spef TILE_SPEF $folder/tile.spef ARRAY_SPEF $folder/array.spef \
                ARRAY_NETLIST $folder/array.v CHECK_WORK $folder]
  # Each case: label, settings, exit code, and a text its output must hold
  set plain [list TILE_NETLIST $folder/tile.v SDC $folder/good.sdc]
  set shift [list TILE_NETLIST $folder/tile.v MODE shift SDC $folder/shift.sdc]
  if {[string match *view_timing* $script]} {
    set cases [list \
      "view slower than the tile" [list {*}$plain TILE_LIB $folder/pessimistic.lib] 0 "view_timing: PASS" \
      "view 300 ps optimistic" [list {*}$plain TILE_LIB $folder/optimistic.lib] 1 "optimistic by more than" \
      "missing view" [list {*}$plain TILE_LIB $folder/none.lib] 1 "cannot run: missing input" \
      "missing tile SPEF" [list {*}$plain TILE_LIB $folder/pessimistic.lib TILE_SPEF $folder/none.spef] 1 \
        "cannot run" \
      "shift mode, view slower than the tile" [list {*}$shift TILE_LIB $folder/pessimistic.lib] 0 \
        "view_timing: PASS (shift mode at SS)" \
      "shift mode, view 300 ps optimistic" [list {*}$shift TILE_LIB $folder/optimistic.lib] 1 \
        "chain hop kinds in shift mode at SS" \
      "shift mode, view 300 ps optimistic at FF" [list {*}$shift CORNER FF TILE_LIB $folder/optimistic.lib] 1 \
        "chain hop kinds in shift mode at FF" \
      "shift mode, missing SDC" [list {*}$shift TILE_LIB $folder/pessimistic.lib SDC $folder/none.sdc] 1 \
        "cannot run" \
      "mode test" [list {*}$plain MODE test TILE_LIB $folder/pessimistic.lib] 1 "MODE is func or shift" \
      "shift mode, views folder" [list {*}$shift TILE_VIEWS $folder/views] 0 "view_timing: PASS (shift mode at SS)" \
      "views folder without the corner" [list {*}$plain TILE_VIEWS $folder] 1 \
        "cannot run: missing input: $folder/sod_tile_SS.lib"]
  } elseif {[string match *clock_skew* $script]} {
    set cases [list \
      "equal clock paths" $plain 0 "clock_skew: PASS" \
      "ten buffers of skew inside each tile" [list TILE_NETLIST $folder/skewed_tile.v SDC $folder/good.sdc] 1 \
        "clock_skew: FAIL" \
      "missing tile SPEF" [list {*}$plain TILE_SPEF $folder/none.spef] 1 "cannot run"]
  } else {
    set cases [list \
      "952 ps period" $plain 0 "flat_timing: PASS" \
      "20 ps period, every hop misses setup" [list TILE_NETLIST $folder/tile.v SDC $folder/fast.sdc] 1 \
        "endpoints violate" \
      "missing tile SPEF" [list {*}$plain TILE_SPEF $folder/none.spef] 1 "cannot run" \
      "shift mode, 5000 ps period" [list TILE_NETLIST $folder/tile.v MODE shift SDC $folder/shift.sdc] 0 \
        "flat_timing: PASS (shift mode" \
      "shift mode, 20 ps period" [list TILE_NETLIST $folder/tile.v MODE shift SDC $folder/fast_shift.sdc] 1 \
        "endpoints violate" \
      "TT, input delay 100 ps" [list TILE_NETLIST $folder/tile.v CORNER TT SDC $folder/delayed.sdc] 0 \
        "PASS (func mode, setup and hold at TT" \
      "mode test" [list {*}$plain MODE test] 1 "MODE is func or shift" \
      "false path into u_tile[3]" [list TILE_NETLIST $folder/tile.v SDC $folder/hidden.sdc] 1 \
        "fewer endpoints than the 1 input pins of u_tile\[3\]" \
      "false path into the north register of u_tile[9]" [list TILE_NETLIST $folder/tile.v SDC $folder/hidden_north.sdc] \
        1 {re:^setup top -> u_tile\[9\] +all +endpoints +0 .*FAIL +\(no timed path\)} \
      "north registers clocked ten buffers late, hold at FF" \
        [list TILE_NETLIST $folder/skewed_tile.v CORNER FF SDC $folder/good.sdc] 1 \
        {re:^hold +top -> u_tile\[15\] +all +endpoints +1 .*FAIL +\(1 endpoints violate\)}]
  }
  set wrong 0
  set count 0
  foreach {label settings expected reason} $cases {
    incr count
    set environment [list env SELF_TEST= {*}[lmap {name value} [dict merge $common $settings] {string cat $name = $value}]]
    set status [catch {exec {*}$environment [info nameofexecutable] -threads 2 -no_init -no_splash -exit $script \
                         2>@1} output options]
    set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
    if {![string is integer -strict $code]} {
      set code 1
    }
    puts "self-test case: $label (expect exit $expected, '$reason')"
    foreach line [split $output \n] {
      if {[regexp {^(flat_timing|clock_skew|view_timing|top|u_tile|array|setup|hold|summary|check|worst|mean)} $line]} {
        puts "    $line"
      }
    }
    # A reason that starts with re: is a regular expression on one line of the output
    if {[string match re:* $reason]} {
      set found [regexp -line -- [string range $reason 3 end] $output]
    } else {
      set found [expr {[string first $reason $output] >= 0}]
    }
    set matched [expr {$code == $expected && $found}]
    puts "self-test $label: exit $code, [expr {$matched ? "as expected" : "WRONG"}]"
    incr wrong [expr {!$matched}]
  }
  file delete -force $folder
  puts "self-test: [expr {$count - $wrong}] passed, $wrong failed"
  return [expr {$wrong ? 1 : 0}]
}
