// Self-checking top-level testbench of sod_array
`timescale 1ns/1ps

module sod_array_tb;

  // The clock and reset delays come from +period_ns at run time.
  // verilator lint_off ZERODLY

  // stream and register map
  localparam int LATENCY = 66;
  localparam int HEAD_WINDOW = 9;
  localparam int UPDATE_CYCLES = 19;
  localparam int COMMITTED_EDGE = 24;
  localparam int READABLE_FALL = 1;
  localparam int MAX_LINES = 2048;
  localparam int MAX_EXITS = 8192;
  localparam int BINS = 32;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'h534F_4412;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CONTROL = 10'h002;
  localparam logic [9:0] ADDR_WINDOW_LENGTH = 10'h003;
  localparam logic [9:0] ADDR_LEVEL = 10'h010;
  localparam logic [9:0] ADDR_BIN = 10'h020;

  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] WINDOW_START = 32'h2;

  localparam int DEFAULT_TABLE = 0;
  localparam int WINDOW_RUNNING = 1;
  localparam int WINDOW_DONE = 2;
  localparam int CLK_RESET = 3;

  // clocks and drive points
  localparam real CFG_PERIOD_NS = 4.0;
  localparam real CFG_PHASE_NS = 1.373;
  localparam real CLK_DRIVE_NS = 0.1;
  localparam real CFG_DRIVE_NS = 0.5;
  localparam real MIN_RESET_NS = 12.0;

  // ports
  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         in_valid;
  logic [191:0] in_data;
  logic         out_valid;
  logic [383:0] out_llr;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  sod_array dut (
    .clk      (clk),
    .cfg_clk  (cfg_clk),
    .rst_n    (rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in_valid (in_valid),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_llr  (out_llr),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Outputs are sampled just before each edge, which stays race-free against
  // a netlist whose flops update in the same time step as the clock.
  clocking data_cb @(posedge clk);
    default input #1step;
    input out_valid, out_llr;
  endclocking

  clocking cfg_cb @(posedge cfg_clk);
    default input #1step;
    input reg_ack, reg_rdata;
  endclocking

  // run state
  string test_name;
  bit    verbose;
  string case_dir;
  real   clk_period_ns;
  real   clk_high_ns;
  real   clk_low_ns;
  bit    failed;
  int    clk_edges = 0;
  int    cfg_edges = 0;
  int    clk_resets = 0;

  // commit schedule
  real   last_reset_ns = -1000.0;
  real   last_command_ack_ns = -1000.0;
  int    schedule_checked = 0;
  int    schedule_early = 0;
  int    schedule_late = 0;
  real   command_req_ns;
  real   command_ack_ns;
  bit    command_is_commit;
  event  command_acknowledged;

  // test processes
  bit    test_started = 1'b0;
  bit    test_done = 1'b0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (clk edge %0d, cfg_clk edge %0d, %0.3f ns)",
               test_name, reason, clk_edges, cfg_edges, $realtime);
    end
    $finish;
  endfunction

  function automatic void note(string text);
    if (!failed) $display("bench %s: %s", test_name, text);
  endfunction

  // vectors of the current case
  string        case_name;
  logic [207:0] in_lines [MAX_LINES];
  logic [383:0] out_a [MAX_LINES];
  logic [383:0] out_b [MAX_LINES];
  logic [7:0]   levels_a [16];
  logic [7:0]   levels_b [16];
  int           word_count;
  bit           has_table_b;

  function automatic logic [5:0] default_level(int entry);
    int amplitude [4];
    amplitude = '{-3, -1, 1, 3};
    return 6'(6 * amplitude[entry / 4] + 3 * amplitude[entry % 4]);
  endfunction

  function automatic bit levels_are_default(logic [7:0] levels [16]);
    for (int e = 0; e < 16; e++) begin
      if (levels[e][5:0] !== default_level(e)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string case_file(string suffix);
    return {case_dir, "/", case_name, ".", suffix, ".hex"};
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void require_file(string path);
    if (!file_exists(path)) fail({"missing vector file ", path});
  endfunction

  function automatic int word_gap(int index);
    return int'(in_lines[index][207:200]);
  endfunction

  task automatic load_case(string name);
    case_name = name;
    for (int i = 0; i < MAX_LINES; i++) begin
      in_lines[i] = 'x;
      out_a[i] = 'x;
      out_b[i] = 'x;
    end
    for (int e = 0; e < 16; e++) begin
      levels_a[e] = 'x;
      levels_b[e] = 'x;
    end

    require_file(case_file("in"));
    if (failed) return;
    $readmemh(case_file("in"), in_lines);
    has_table_b = file_exists(case_file("out_b"));
    if (has_table_b) begin
      require_file(case_file("out_a"));
      require_file(case_file("levels_a"));
      require_file(case_file("levels_b"));
      if (failed) return;
      $readmemh(case_file("out_a"), out_a);
      $readmemh(case_file("out_b"), out_b);
      $readmemh(case_file("levels_a"), levels_a);
      $readmemh(case_file("levels_b"), levels_b);
    end else begin
      require_file(case_file("out"));
      require_file(case_file("levels"));
      if (failed) return;
      $readmemh(case_file("out"), out_a);
      $readmemh(case_file("levels"), levels_a);
    end

    word_count = -1;
    for (int i = 0; i < MAX_LINES; i++) begin
      if ($isunknown(in_lines[i])) break;
      if (in_lines[i][207:200] == 8'hFF) begin
        word_count = i;
        break;
      end
    end
    if (word_count <= 0) fail({"no words or no terminator in ", case_file("in")});
    for (int i = 0; i < word_count; i++) begin
      if (in_lines[i][199:192] !== 8'h00) fail($sformatf("%s line %0d: bits [199:192] not zero", case_name, i));
      if ($isunknown(out_a[i])) fail($sformatf("%s: expected word %0d missing", case_name, i));
      if (has_table_b && $isunknown(out_b[i])) fail($sformatf("%s: table B word %0d missing", case_name, i));
    end
    for (int e = 0; e < 16; e++) begin
      if ($isunknown(levels_a[e][5:0])) fail($sformatf("%s: level entry %0d missing", case_name, e));
      if (has_table_b && $isunknown(levels_b[e][5:0])) fail($sformatf("%s: table B entry %0d missing", case_name, e));
    end
    if (has_table_b) note($sformatf("case %s, %0d words, tables A and B", case_name, word_count));
    else note($sformatf("case %s, %0d words", case_name, word_count));
  endtask

  // scoreboard
  typedef struct {
    int in_edge;
    int index;
    bit known;
  } flight_t;

  flight_t      flight [$];
  int           table_before;
  int           table_after;
  int           change_req_edge;
  int           change_ack_edge;
  int           table_lock;
  int           exit_count;
  int           exit_edge [MAX_EXITS];
  bit           exit_known [MAX_EXITS];
  logic [383:0] exit_word [MAX_EXITS];
  logic [383:0] exit_seen [MAX_EXITS];
  int           checked_words [2];
  int           skipped_words;
  int           latency_min;
  int           latency_max;
  int           sample_edge = 0;
  int           index_edge [MAX_LINES];
  int           last_index;

  bit clk_judge;
  bit clk_in_reset;
  int clk_fall_edge;
  real clk_fall_ns;
  int clk_rise_edge;
  int accept_edge;

  function automatic void clear_scoreboard();
    flight.delete();
    table_before = 0;
    table_after = 0;
    table_lock = -1;
    change_req_edge = NEVER;
    change_ack_edge = NEVER;
    exit_count = 0;
    checked_words = '{0, 0};
    skipped_words = 0;
    latency_min = NEVER;
    latency_max = 0;
    for (int i = 0; i < MAX_LINES; i++) index_edge[i] = 0;
  endfunction

  function automatic string first_difference(logic [383:0] got, logic [383:0] expected);
    for (int s = 0; s < 32; s++) begin
      if (got[12*s +: 12] !== expected[12*s +: 12])
        return $sformatf("symbol %0d got %h expected %h", s, got[12*s +: 12], expected[12*s +: 12]);
    end
    return "no difference";
  endfunction

  // LLR misses
  // Under +llr_misses a word that differs does not end the run. Each differing
  // 6-bit field is listed, and the run fails at its end with the count.
  bit llr_misses;
  int llr_miss_count = 0;

  function automatic void list_llr_misses(int index, logic [383:0] got, logic [383:0] expected);
    for (int f = 0; f < 64; f++) begin
      if (got[6*f +: 6] !== expected[6*f +: 6]) begin
        $display("LLR MISS %s word %0d field %0d got %0d expected %0d", case_name, index, f,
                 $signed(got[6*f +: 6]), $signed(expected[6*f +: 6]));
        llr_miss_count++;
      end
    end
  endfunction

  function automatic void take_output(int exit_at, logic valid, logic [383:0] llr);
    flight_t      word;
    int           latency;
    int           use_table;
    logic [383:0] expected;

    if ($isunknown(valid)) begin
      fail("out_valid unknown");
      return;
    end
    if (valid === 1'b0) begin
      if (llr !== '0) fail("out_llr not zero while out_valid is 0");
      if (flight.size() > 0 && flight[0].in_edge + LATENCY <= exit_at)
        fail($sformatf("%s word %0d sampled at edge %0d did not leave at edge %0d",
                       case_name, flight[0].index, flight[0].in_edge, flight[0].in_edge + LATENCY));
      return;
    end

    if (flight.size() == 0) begin
      fail($sformatf("out_valid at edge %0d with no word in flight", exit_at));
      return;
    end
    word = flight.pop_front();
    latency = exit_at - word.in_edge;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY) begin
      fail($sformatf("%s word %0d left after %0d cycles, expected %0d", case_name, word.index, latency, LATENCY));
      return;
    end

    use_table = -1;
    if (word.known) begin
      if (exit_at <= change_req_edge) use_table = table_before;
      else if (word.in_edge > change_ack_edge) use_table = table_after;
    end

    // Table 2 stands for whichever of A and B is in use. The first word that
    // tells them apart fixes the choice for the rest of the run.
    if (use_table == 2) begin
      if (table_lock < 0 && out_a[word.index] !== out_b[word.index]) begin
        if (llr === out_a[word.index]) table_lock = 0;
        else if (llr === out_b[word.index]) table_lock = 1;
        else begin
          fail($sformatf("%s word %0d matches neither table at edge %0d: against A %s", case_name, word.index,
                         exit_at, first_difference(llr, out_a[word.index])));
          return;
        end
      end
      use_table = (table_lock < 0) ? 0 : table_lock;
    end
    if (use_table < 0) begin
      skipped_words++;
    end else begin
      expected = (use_table == 0) ? out_a[word.index] : out_b[word.index];
      if (llr !== expected && llr_misses) begin
        list_llr_misses(word.index, llr, expected);

        // The histogram is then checked against the word as it left.
        expected = llr;
      end
      if (llr !== expected) begin
        fail($sformatf("%s word %0d (table %s) mismatch at edge %0d: %s", case_name, word.index,
                       (use_table == 0) ? "A" : "B", exit_at, first_difference(llr, expected)));
        return;
      end
      checked_words[use_table]++;
    end

    if (exit_count >= MAX_EXITS) begin
      fail("exit log full");
      return;
    end
    exit_edge[exit_count] = exit_at;
    exit_known[exit_count] = (use_table >= 0);
    exit_word[exit_count] = (use_table >= 0) ? expected : 'x;
    exit_seen[exit_count] = llr;
    exit_count++;
  endfunction

  // Outputs seen at edge n were registered at edge n - 1.
  always @(data_cb) begin
    sample_edge++;
    if (clk_judge) take_output(sample_edge - 1, data_cb.out_valid, data_cb.out_llr);
  end

  // register port state
  bit   cfg_judge;
  bit   cfg_in_reset;
  bit   cfg_quiet;
  int   cfg_fall_edge;
  int   cfg_rise_edge;
  int   ack_rise_edge;
  int   ack_fall_edge;
  int   last_req_edge;
  int   last_done_edge;
  bit   after_command;
  bit   track_change;

  real  ack_rise_ns;
  real  last_req_ns;

  always @(posedge reg_ack) begin
    ack_rise_edge = clk_edges;
    ack_rise_ns = $realtime;
  end
  always @(negedge reg_ack) ack_fall_edge = clk_edges;

  always @(cfg_cb) begin
    if (cfg_quiet && cfg_cb.reg_ack !== 1'b0) fail("reg_ack raised while the cfg_clk domain is in reset");
  end

  // protocol rules
  a_out_valid_known: assert property (@(posedge clk) disable iff (!clk_judge)
    !$isunknown(out_valid))
    else fail("out_valid unknown");
  a_llr_zero: assert property (@(posedge clk) disable iff (!clk_judge)
    (out_valid === 1'b0) |-> (out_llr === '0))
    else fail("out_llr not zero while out_valid is 0");
  a_ack_known: assert property (@(posedge cfg_clk) disable iff (!cfg_judge)
    !$isunknown(reg_ack))
    else fail("reg_ack unknown");
  a_rdata_zero: assert property (@(posedge cfg_clk) disable iff (!cfg_judge)
    (reg_ack === 1'b0) |-> (reg_rdata === '0))
    else fail("reg_rdata not zero while reg_ack is 0");
  a_ack_rise: assert property (@(posedge cfg_clk) disable iff (!cfg_judge || cfg_in_reset)
    $rose(reg_ack) |-> $past(reg_req))
    else fail("reg_ack rose without a request");
  a_ack_fall: assert property (@(posedge cfg_clk) disable iff (!cfg_judge || cfg_in_reset)
    $fell(reg_ack) |-> !$past(reg_req))
    else fail("reg_ack fell while reg_req was held");

  // clock steps
  task automatic clk_step();
    @(posedge clk);
    #(CLK_DRIVE_NS);
  endtask

  task automatic clk_until(int edge_number);
    while (clk_edges < edge_number) clk_step();
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
  endtask

  task automatic cfg_until(int edge_number);
    while (cfg_edges < edge_number) cfg_step();
  endtask

  task automatic cfg_wait(int cycles);
    repeat (cycles) cfg_step();
  endtask

  // resets
  task automatic clk_reset_fall();
    rst_n = 1'b0;
    last_reset_ns = $realtime;
    clk_in_reset = 1'b1;
    clk_fall_edge = clk_edges;
    clk_fall_ns = $realtime;
    last_index = -1;
    while (flight.size() > 0 && flight[flight.size() - 1].in_edge + LATENCY >= clk_fall_edge + 5)
      void'(flight.pop_back());
    if (!clk_judge) begin
      fork
        begin
          clk_until(clk_fall_edge + 5);
          clk_judge = 1'b1;
        end
      join_none
    end
  endtask

  task automatic clk_reset_rise();
    rst_n = 1'b1;
    last_reset_ns = $realtime;
    clk_in_reset = 1'b0;
    clk_rise_edge = clk_edges;
    accept_edge = clk_edges + 5;
    clk_resets++;
  endtask

  task automatic cfg_reset_fall();
    int fall_edge;
    cfg_rst_n = 1'b0;
    last_reset_ns = $realtime;
    cfg_in_reset = 1'b1;
    cfg_fall_edge = cfg_edges;
    fall_edge = cfg_edges;
    fork
      begin
        cfg_until(fall_edge + 3);
        if (cfg_in_reset && cfg_fall_edge == fall_edge) begin
          cfg_judge = 1'b1;
          cfg_quiet = 1'b1;
        end
      end
    join_none
  endtask

  task automatic cfg_reset_rise();
    int rise_edge;
    cfg_rst_n = 1'b1;
    last_reset_ns = $realtime;
    cfg_rise_edge = cfg_edges;
    rise_edge = cfg_edges;
    fork
      begin
        cfg_until(rise_edge + 3);
        if (cfg_rise_edge == rise_edge) begin
          cfg_quiet = 1'b0;
          cfg_in_reset = 1'b0;
        end
      end
    join_none
  endtask

  // Falls are placed in the low phase of clk, away from both clocks' edges.
  task automatic reset_pulse(bit clk_side, bit cfg_side, real low_ns);
    @(negedge clk);
    if (clk_side) clk_reset_fall();
    if (cfg_side) cfg_reset_fall();
    #(low_ns);
    if (clk_side) clk_reset_rise();
    if (cfg_side) cfg_reset_rise();
  endtask

  task automatic wait_clk_ready();
    clk_until(accept_edge - 1);
  endtask

  task automatic wait_cfg_ready();
    cfg_until(cfg_rise_edge + 3);
  endtask

  // data driver
  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int i = 0; i < 6; i++) word[32*i +: 32] = $urandom;
    return word;
  endfunction

  function automatic bit word_taken();
    return !clk_in_reset && (clk_edges + 1 >= accept_edge);
  endfunction

  function automatic void drive_idle(bit use_x);
    in_valid = 1'b0;
    in_data = use_x ? 'x : random_word();
  endfunction

  // A word's result is known when the word before it in the vectors was the
  // last one taken since the clk reset (its previous tail), and when the
  // vectors give it no next head unless that head is sent too.
  function automatic void drive_word(int index, int last);
    flight_t word;
    word.in_edge = clk_edges + 1;
    word.index = index;
    word.known = (last_index == index - 1) &&
                 ((index < last) || (index + 1 >= word_count) || (word_gap(index + 1) >= HEAD_WINDOW));
    if (!word_taken()) fail($sformatf("bench sent %s word %0d while the clk domain is in reset", case_name, index));
    in_valid = 1'b1;
    in_data = in_lines[index][191:0];
    flight.push_back(word);
    index_edge[index] = word.in_edge;
    last_index = index;
  endfunction

  int last_sent_edge;

  task automatic send_words(int first, int count, bit use_x, bit skip_first_gap);
    int last;
    int gap;
    last = first + count - 1;
    if (last >= word_count) fail($sformatf("bench asked for %s words beyond %0d", case_name, word_count));
    for (int i = first; i <= last; i++) begin
      gap = (i == first && skip_first_gap) ? 0 : word_gap(i);
      repeat (gap) begin
        drive_idle(use_x);
        clk_step();
      end
      drive_word(i, last);
      last_sent_edge = clk_edges + 1;
      clk_step();
    end
    drive_idle(use_x);
  endtask

  // Back-to-back words from the vectors until the edge traffic_stop. The
  // last word sent loses its known result when the vectors give it a head.
  int traffic_stop;

  task automatic send_until_stop(int first);
    int index;
    index = first;
    while (clk_edges + 1 <= traffic_stop) begin
      if (index >= word_count) begin
        fail($sformatf("bench ran out of %s words", case_name));
        return;
      end
      drive_word(index, word_count - 1);
      last_sent_edge = clk_edges + 1;
      index++;
      clk_step();
    end
    drive_idle(1'b0);
    if (flight.size() > 0 && index < word_count && word_gap(index) < HEAD_WINDOW)
      flight[flight.size() - 1].known = 1'b0;
  endtask

  // Junk words run on until the first edge that takes a word after the
  // next clk reset. A word followed by junk within the head window loses its
  // known result.
  task automatic send_junk_over_reset();
    int resets_before;
    resets_before = clk_resets;
    if (flight.size() > 0 && flight[flight.size() - 1].in_edge + HEAD_WINDOW > clk_edges)
      flight[flight.size() - 1].known = 1'b0;
    while (clk_resets == resets_before || clk_edges < accept_edge - 1) begin
      in_valid = 1'b1;
      in_data = random_word();
      if (word_taken()) last_index = -2;
      clk_step();
    end
    drive_idle(1'b0);
  endtask

  task automatic wait_drain();
    int limit;
    limit = clk_edges + LATENCY + 8;
    while (flight.size() > 0 && clk_edges < limit) clk_step();
    if (flight.size() > 0) fail("words still in flight after the drain time");
    repeat (4) clk_step();
  endtask

  // Commit schedule at the ports
  // The crossing's acknowledge is not a port, so we check it through reg_ack.
  // Counting from the launch edge, which the register port reaches two
  // cfg_clk edges after reg_req rises or once the crossing is idle, the
  // commit fires in the cycle of the second clk edge, the acknowledge rises
  // 19 clk edges later, and reg_ack rises at the third cfg_clk edge after it,
  // behind the two-stage synchronizer. The two clocks never share an edge,
  // so in simulation the edge that reg_ack rises on is exact. An acknowledge
  // one cycle early or late moves it only when a cfg_clk edge lies in that
  // cycle, which the levelchange run makes sure of for both directions.
  // Commits are checked in every run, and reset runs skip those with a reset
  // within eight cfg_clk cycles of the request.
  function automatic real clk_edge_after(real t, int count);
    real period;
    int  index;
    period = clk_low_ns + clk_high_ns;
    index = (t < clk_low_ns) ? 0 : int'($floor((t - clk_low_ns) / period + 1.0e-6)) + 1;
    return clk_low_ns + period * real'(index + count - 1);
  endfunction

  function automatic real cfg_edge_after(real t, int count);
    int index;
    index = (t < CFG_PHASE_NS) ? 0 : int'($floor((t - CFG_PHASE_NS) / CFG_PERIOD_NS + 1.0e-6)) + 1;
    return CFG_PHASE_NS + CFG_PERIOD_NS * real'(index + count - 1);
  endfunction

  // reg_ack of a commit whose request rose at request_ns, for a clk-side
  // acknowledge in cycle c + ack_cycle
  function automatic real commit_ack_ns(real request_ns, int ack_cycle);
    real idle_ns;
    real launch_ns;
    real fire_ns;
    idle_ns = 0.0;
    if (last_command_ack_ns > last_reset_ns)
      idle_ns = cfg_edge_after(clk_edge_after(last_command_ack_ns, 3), 2);
    launch_ns = cfg_edge_after((idle_ns > cfg_edge_after(request_ns, 1)) ? idle_ns : cfg_edge_after(request_ns, 1), 1);
    fire_ns = clk_edge_after(launch_ns, 2);
    return cfg_edge_after(fire_ns + real'(ack_cycle) * (clk_low_ns + clk_high_ns), 3);
  endfunction

  // Commits with a reset near the handshake follow the reset rules instead.
  function automatic void check_commit_schedule(real request_ns, real ack_ns);
    real expected;
    if (last_reset_ns > request_ns - 8.0 * CFG_PERIOD_NS) return;
    expected = commit_ack_ns(request_ns, UPDATE_CYCLES);
    if (ack_ns < expected - 0.0005 || ack_ns > expected + 0.0005)
      fail($sformatf("commit reg_ack rose at %0.3f ns, an acknowledge in clk cycle c + %0d gives %0.3f ns (c + %0d gives %0.3f, c + %0d gives %0.3f)",
                     ack_ns, UPDATE_CYCLES, expected, UPDATE_CYCLES - 1, commit_ack_ns(request_ns, UPDATE_CYCLES - 1),
                     UPDATE_CYCLES + 1, commit_ack_ns(request_ns, UPDATE_CYCLES + 1)));
    schedule_checked++;
    if (commit_ack_ns(request_ns, UPDATE_CYCLES - 1) != expected) schedule_early++;
    if (commit_ack_ns(request_ns, UPDATE_CYCLES + 1) != expected) schedule_late++;
  endfunction

  // One process checks every command's schedule, in the time step of its
  // acknowledge. Called from the register master itself, the check and its
  // functions were expanded into each caller, and the simulator's build of
  // the bench took ten minutes instead of half a minute.
  always @(command_acknowledged) begin
    if (command_is_commit) check_commit_schedule(command_req_ns, command_ack_ns);
    last_command_ack_ns = command_ack_ns;
  end

  // register master
  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int ack_bound);
    int waited;
    int bound;
    bound = after_command ? ack_bound + 12 : ack_bound;
    after_command = 1'b0;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    last_req_edge = clk_edges;
    last_req_ns = $realtime;
    if (track_change) change_req_edge = clk_edges;

    waited = 0;
    forever begin
      @(cfg_cb);
      waited++;
      if (cfg_cb.reg_ack === 1'b1) break;
      if (waited >= bound) begin
        fail($sformatf("no reg_ack %0d cfg_clk edges after a %s of 0x%03h", waited, write ? "write" : "read", addr));
        return;
      end
    end
    rdata = cfg_cb.reg_rdata;
    if (write && addr == ADDR_CONTROL && wdata[1:0] != 2'b00) begin
      command_req_ns = last_req_ns;
      command_ack_ns = ack_rise_ns;
      command_is_commit = wdata[0];
      -> command_acknowledged;
    end
    if (write && rdata !== '0) fail($sformatf("reg_rdata 0x%08h on the acknowledge of a write", rdata));
    if ($isunknown(rdata)) fail($sformatf("reg_rdata unknown on the acknowledge of 0x%03h", addr));

    #(CFG_DRIVE_NS);
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 10'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    forever begin
      @(cfg_cb);
      waited++;
      if (cfg_cb.reg_ack === 1'b0) break;
      if (!write && cfg_cb.reg_rdata !== rdata) fail("reg_rdata changed while reg_ack was held");
      if (waited >= 3) begin
        fail($sformatf("reg_ack still high %0d cfg_clk edges after reg_req fell", waited));
        return;
      end
    end
    last_done_edge = clk_edges;
    #(CFG_DRIVE_NS);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, $urandom, rdata, 3);
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    reg_access(1'b1, addr, wdata, rdata, 3);
  endtask

  task automatic reg_expect(input logic [9:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, rdata, addr, value, mask));
  endtask

  task automatic reg_command(input logic [31:0] command, input int ack_bound);
    logic [31:0] rdata;
    reg_access(1'b1, ADDR_CONTROL, command, rdata, ack_bound);
    after_command = 1'b1;
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // Status flags of the clk domain lag by up to three cfg_clk cycles, so
  // expectations on them are read after that settling time.
  task automatic expect_status(input int default_table, input int running, input int done,
                               input int clk_reset, input string what);
    logic [31:0] status;
    read_status(status);
    if (default_table >= 0 && status[DEFAULT_TABLE] !== 1'(default_table))
      fail($sformatf("%s: STATUS 0x%08h, DEFAULT_TABLE should be %0d", what, status, default_table));
    if (running >= 0 && status[WINDOW_RUNNING] !== 1'(running))
      fail($sformatf("%s: STATUS 0x%08h, WINDOW_RUNNING should be %0d", what, status, running));
    if (done >= 0 && status[WINDOW_DONE] !== 1'(done))
      fail($sformatf("%s: STATUS 0x%08h, WINDOW_DONE should be %0d", what, status, done));
    if (clk_reset >= 0 && status[CLK_RESET] !== 1'(clk_reset))
      fail($sformatf("%s: STATUS 0x%08h, CLK_RESET should be %0d", what, status, clk_reset));
  endtask

  task automatic write_table(logic [7:0] levels [16], bit junk_upper);
    logic [31:0] value;
    for (int e = 0; e < 16; e++) begin
      value = {26'(junk_upper ? $urandom : 0), levels[e][5:0]};
      reg_write(ADDR_LEVEL + 10'(e), value);
    end
  endtask

  // Entries where tables A and B differ, written with the values of one of them
  task automatic write_changed_entries(int table_index);
    logic [5:0] value;
    for (int e = 0; e < 16; e++) begin
      if (levels_a[e][5:0] === levels_b[e][5:0]) continue;
      value = (table_index == 0) ? levels_a[e][5:0] : levels_b[e][5:0];
      reg_write(ADDR_LEVEL + 10'(e), {26'b0, value});
    end
  endtask

  task automatic expect_table(logic [7:0] levels [16], string what);
    for (int e = 0; e < 16; e++)
      reg_expect(ADDR_LEVEL + 10'(e), 32'hFFFF_FFFF, {26'b0, levels[e][5:0]}, $sformatf("%s LEVEL[%0d]", what, e));
  endtask

  function automatic void default_levels(output logic [7:0] levels [16]);
    for (int e = 0; e < 16; e++) levels[e] = {2'b00, default_level(e)};
  endfunction

  // histogram
  typedef int unsigned bins_t [BINS];

  function automatic void add_word_bins(ref bins_t sums, input logic [383:0] word);
    int value;
    int magnitude;
    for (int j = 0; j < 64; j++) begin
      value = int'($signed(word[6*j +: 6]));
      magnitude = (value < 0) ? -value : value;
      if (magnitude > 31) magnitude = 31;
      sums[magnitude]++;
    end
  endfunction

  // 0: match, 1: mismatch, 2: not computable from the exit log. With seen
  // set the sums come from the words as they left, known or not.
  function automatic int window_compare(int start, int length, bins_t counts, output string detail,
                                        input bit seen = 1'b0);
    bins_t sums;
    for (int b = 0; b < BINS; b++) sums[b] = 0;
    detail = "";
    if (start + length > exit_count) begin
      detail = $sformatf("only %0d of %0d words left", exit_count - start, length);
      return 2;
    end
    for (int k = start; k < start + length; k++) begin
      if (seen) begin
        add_word_bins(sums, exit_seen[k]);
        continue;
      end
      if (!exit_known[k]) begin
        detail = $sformatf("word %0d of the window has no known result", k - start);
        return 2;
      end
      add_word_bins(sums, exit_word[k]);
    end
    for (int b = 0; b < BINS; b++) begin
      if (sums[b] != counts[b]) begin
        detail = $sformatf("BIN[%0d] read %0d, expected %0d", b, counts[b], sums[b]);
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic read_bins(output bins_t counts);
    logic [31:0] value;
    for (int b = 0; b < BINS; b++) begin
      reg_read(ADDR_BIN + 10'(b), value);
      counts[b] = value;
    end
  endtask

  function automatic int first_exit_after(int edge_number);
    for (int k = 0; k < exit_count; k++) begin
      if (exit_edge[k] > edge_number) return k;
    end
    return exit_count;
  endfunction

  // The window's first word lies between exits lo and hi of the exit log.
  int window_first;

  task automatic check_window(int lo, int hi, int length, string what, bit seen = 1'b0);
    bins_t counts;
    string detail;
    string first_detail;
    int    result;
    bit    computable;
    read_bins(counts);
    computable = 1'b0;
    first_detail = "";
    window_first = -1;
    for (int k = lo; k <= hi; k++) begin
      result = window_compare(k, length, counts, detail, seen);
      if (result == 0) begin
        window_first = k;
        note($sformatf("%s: %0d-word window matched%s", what, length,
                       (lo == hi) ? "" : $sformatf(" from exit %0d of %0d..%0d", k, lo, hi)));
        return;
      end
      if (result == 1) computable = 1'b1;
      if (first_detail == "") first_detail = detail;
    end
    if (!computable) fail($sformatf("bench cannot check %s: %s", what, first_detail));
    else fail($sformatf("%s: bins match no window start in exits %0d..%0d (first: %s)", what, lo, hi, first_detail));
  endtask

  task automatic expect_bins_zero(int count, string what);
    logic [31:0] value;
    for (int b = 0; b < count; b++) begin
      reg_read(ADDR_BIN + 10'((b * 7) % BINS), value);
      if (value !== '0) fail($sformatf("%s: BIN[%0d] read 0x%08h, expected 0", what, (b * 7) % BINS, value));
    end
  endtask

  // Polls until WINDOW_DONE, which may not show before `needed` words left.
  task automatic wait_window_done(int needed, string what);
    logic [31:0] status;
    for (int n = 0; n < 60; n++) begin
      read_status(status);
      if (status[WINDOW_DONE] === 1'b1) begin
        if (exit_count < needed) fail($sformatf("%s: WINDOW_DONE after %0d of %0d words", what, exit_count, needed));
        cfg_wait(3);
        expect_status(-1, 0, 1, -1, $sformatf("%s after WINDOW_DONE", what));
        return;
      end
    end
    fail($sformatf("%s: WINDOW_DONE did not rise", what));
  endtask

  task automatic start_window(int length, string what);
    reg_write(ADDR_WINDOW_LENGTH, 32'(length));
    reg_command(WINDOW_START, 40);
    expect_status(-1, -1, 0, -1, $sformatf("%s right after the start", what));
  endtask

  // stream grouping
  int next_word;

  function automatic int group_end(int first, int min_words);
    int last;
    last = first + min_words - 1;
    if (last >= word_count) return -1;
    for (int i = last; i < word_count && i < last + 8; i++) begin
      if (i + 1 >= word_count || word_gap(i + 1) >= HEAD_WINDOW) return i;
    end
    return last;
  endfunction

  task automatic send_group(int min_words, output int sent);
    int last;
    last = group_end(next_word, min_words);
    if (last < 0) begin
      fail($sformatf("bench ran out of %s words", case_name));
      sent = 0;
      return;
    end
    sent = last - next_word + 1;
    send_words(next_word, sent, 1'b0, next_word == 0);
    next_word = last + 1;
  endtask

  task automatic start_both_resets(real low_ns);
    #(3.1);
    reset_pulse(1'b1, 1'b1, low_ns);
    wait_cfg_ready();
  endtask

  task automatic setup_table(logic [7:0] levels [16], string what);
    if (levels_are_default(levels)) begin
      expect_status(1, 0, 0, 0, {what, " after reset"});
      return;
    end
    write_table(levels, 1'b0);
    expect_table(levels, what);
    reg_command(COMMIT, 40);
    cfg_wait(3);
    expect_status(0, 0, 0, 0, {what, " after the commit"});
  endtask

  task automatic print_figures();
    real symbols;
    int  cycles;
    cycles = exit_edge[exit_count - 1] - exit_edge[0] + 1;
    symbols = 32.0 * real'(exit_count) / real'(cycles);
    if (latency_min != latency_max) fail($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
    if (symbols == real'(int'(symbols))) $display("FIGURE symbols_per_cycle %0d", int'(symbols));
    else $display("FIGURE symbols_per_cycle %0.3f", symbols);
    $display("FIGURE latency_cycles %0d", latency_min);
  endtask

  // plain cases: one window over the whole case
  task automatic test_case(string name, bit use_x, bit figures);
    logic [7:0] levels [16];
    load_case(name);
    clear_scoreboard();
    levels = levels_a;

    if (levels_are_default(levels)) begin
      // The start waits while clk is in reset, so the first word can go at
      // the first edge that takes one.
      #(3.1);
      @(negedge clk);
      clk_reset_fall();
      cfg_reset_fall();
      #(20.0);
      cfg_reset_rise();
      wait_cfg_ready();
      reg_write(ADDR_WINDOW_LENGTH, 32'(word_count));
      fork
        reg_command(WINDOW_START, 60);
        begin
          #(10.0);
          @(negedge clk);
          clk_reset_rise();
          wait_clk_ready();
          send_words(0, word_count, use_x, 1'b0);
        end
      join
      expect_status(1, -1, -1, 0, "after the start");
    end else begin
      start_both_resets(40.0);
      setup_table(levels, name);
      start_window(word_count, "whole case");
      clk_step();
      send_words(0, word_count, use_x, 1'b0);
    end

    wait_drain();
    wait_window_done(word_count, "whole case");
    check_window(0, 0, word_count, "whole case");
    if (exit_count != word_count || checked_words[0] != word_count)
      fail($sformatf("%0d words left, %0d checked, of %0d", exit_count, checked_words[0], word_count));
    note($sformatf("%0d words exact, latency %0d", checked_words[0], latency_min));
    if (figures) print_figures();
  endtask

  // level table change under traffic
  task automatic test_levelchange();
    int ack_cycles;
    int ack_cfg_cycles;
    int recommit_req_edge;
    int recommit_ack_edge;
    int recommit_words;
    load_case("levelchange");
    if (!has_table_b) fail("levelchange needs tables A and B");
    if (!levels_are_default(levels_a)) fail("levelchange table A is not the default table");
    clear_scoreboard();
    start_both_resets(40.0);
    write_table(levels_b, 1'b0);
    expect_table(levels_b, "shadow");
    expect_status(1, 0, 0, 0, "shadow written, no commit");
    table_before = 0;
    table_after = 1;

    clk_step();
    fork
      send_words(0, word_count, 1'b0, 1'b0);
      begin
        while (exit_count < word_count / 4) cfg_step();
        track_change = 1'b1;
        reg_command(COMMIT, 40);
        track_change = 1'b0;
        change_ack_edge = ack_rise_edge;
        if (last_sent_edge <= change_ack_edge) fail("bench: traffic ended before the commit landed");
        note($sformatf("commit request at edge %0d, acknowledge at edge %0d", change_req_edge, change_ack_edge));

        // The update alone takes 19 clk cycles, so an earlier reg_ack cannot
        // have waited for the last entry.
        ack_cycles = ack_rise_edge - change_req_edge;
        ack_cfg_cycles = int'($ceil((ack_rise_ns - last_req_ns) / CFG_PERIOD_NS));
        note($sformatf("commit reg_req to reg_ack: %0d clk cycles, %0d cfg_clk cycles", ack_cycles, ack_cfg_cycles));
        if (ack_cycles < UPDATE_CYCLES)
          fail($sformatf("commit reg_ack rose %0d clk cycles after reg_req, the update takes %0d",
                         ack_cycles, UPDATE_CYCLES));

        // A commit of the table in use rewrites every entry with the value it
        // holds, so the words in flight during that update must stay exact.
        reg_command(COMMIT, 40);
        recommit_req_edge = last_req_edge;
        recommit_ack_edge = ack_rise_edge;
        if (last_sent_edge <= recommit_ack_edge) fail("bench: traffic ended before the second commit landed");
      end
    join
    wait_drain();
    cfg_wait(3);
    expect_status(0, 0, 0, 0, "after the commit");
    if (exit_count != word_count) fail($sformatf("%0d of %0d words left", exit_count, word_count));
    if (checked_words[0] < 8 || checked_words[1] < 8)
      fail($sformatf("too few words checked: %0d on A, %0d on B", checked_words[0], checked_words[1]));
    note($sformatf("%0d words on table A, %0d on table B, %0d unspecified", checked_words[0], checked_words[1], skipped_words));

    recommit_words = 0;
    for (int k = 0; k < exit_count; k++) begin
      if (exit_known[k] && exit_edge[k] > recommit_req_edge && exit_edge[k] - LATENCY < recommit_ack_edge) recommit_words++;
    end
    note($sformatf("second commit: request at edge %0d, acknowledge at edge %0d, %0d words in flight exact on table B",
                   recommit_req_edge, recommit_ack_edge, recommit_words));
    if (recommit_words < 16) fail($sformatf("only %0d words checked in flight at the second commit", recommit_words));

    // Commits at stepped cfg_clk phases, so that a cfg_clk edge falls in the
    // cycle before the acknowledge's in some and in the cycle after in others.
    // At 0.952 ns the launch edge pins the acknowledge 0.01 to 0.96 ns before
    // a cfg_clk edge, so an acknowledge a cycle early never moves reg_ack.
    // This run therefore uses a clk period of 0.96 ns, which shows both.
    for (int gap = 0; gap < 8; gap++) begin
      cfg_wait(gap);
      reg_command(COMMIT, 40);
    end
    if (schedule_early == 0 || schedule_late == 0)
      fail($sformatf("bench: of %0d commits checked at reg_ack, %0d would show an early acknowledge and %0d a late one",
                     schedule_checked, schedule_early, schedule_late));
  endtask

  // register port
  task automatic test_registers();
    logic [7:0] defaults [16];
    logic [9:0] unmapped [18];
    int         sent;
    int         base;
    logic [5:0] other;

    load_case("levelchange");
    if (!has_table_b) fail("registers needs levelchange tables A and B");
    clear_scoreboard();
    default_levels(defaults);
    start_both_resets(40.0);

    // reset values
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_status(1, 0, 0, 0, "after reset");
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
    reg_expect(ADDR_WINDOW_LENGTH, 32'h00FF_FFFF, 32'h0, "WINDOW_LENGTH after reset");
    expect_table(defaults, "after reset");
    expect_bins_zero(3, "no window yet");

    // write and read back
    reg_write(ADDR_WINDOW_LENGTH, 32'hFFFF_FFFF);
    reg_expect(ADDR_WINDOW_LENGTH, 32'h00FF_FFFF, 32'h00FF_FFFF, "WINDOW_LENGTH all ones");
    reg_write(ADDR_WINDOW_LENGTH, 32'h5A00_A5C3);
    reg_expect(ADDR_WINDOW_LENGTH, 32'h00FF_FFFF, 32'h0000_A5C3, "WINDOW_LENGTH pattern");
    write_table(levels_b, 1'b1);
    expect_table(levels_b, "written");

    // unmapped addresses, including aliases of mapped ones
    unmapped = '{10'h004, 10'h005, 10'h00F, 10'h040, 10'h041, 10'h07F, 10'h080, 10'h0FF, 10'h100,
                 10'h1FF, 10'h200, 10'h202, 10'h203, 10'h210, 10'h212, 10'h220, 10'h23F, 10'h3FF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], (unmapped[i][3:0] == 4'h2) ? (COMMIT | WINDOW_START) : 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end

    // read-only and command-free writes
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_BIN + 10'd3, 32'h1234_5678);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    cfg_wait(3);
    expect_status(1, 0, 0, 0, "after ignored writes");
    reg_expect(ADDR_WINDOW_LENGTH, 32'h00FF_FFFF, 32'h0000_A5C3, "WINDOW_LENGTH after ignored writes");
    expect_table(levels_b, "after ignored writes");
    expect_bins_zero(2, "after ignored writes");

    // commit and window start in one write
    reg_write(ADDR_WINDOW_LENGTH, 32'd10);
    reg_command(COMMIT | WINDOW_START, 40);
    expect_status(-1, -1, 0, -1, "right after commit and start");
    cfg_wait(3);
    expect_status(0, 1, 0, 0, "after commit and start");
    expect_bins_zero(3, "bin read while counting");
    table_before = 1;
    table_after = 1;
    next_word = 0;
    base = exit_count;
    clk_step();
    send_group(14, sent);
    wait_drain();
    wait_window_done(base + 10, "commit and start");
    check_window(base, base, 10, "commit and start");
    reg_write(ADDR_BIN + 10'd3, 32'hFFFF_FFFF);
    check_window(base, base, 10, "after a write to BIN[3]");

    // a request right behind a command waits for the crossing
    other = levels_b[0][5:0] ^ 6'h15;
    reg_command(COMMIT, 40);
    reg_write(ADDR_LEVEL, {26'b0, other});
    reg_expect(ADDR_LEVEL, 32'hFFFF_FFFF, {26'b0, other}, "LEVEL[0] written behind a commit");
    clk_step();
    send_group(6, sent);
    wait_drain();
    reg_write(ADDR_LEVEL, {26'b0, levels_b[0][5:0]});

    // commit while clk is in reset
    fork
      begin
        @(negedge clk);
        clk_reset_fall();
        #(80.0);
        @(negedge clk);
        clk_reset_rise();
      end
      begin
        int resets_before;
        resets_before = clk_resets;
        cfg_wait(6);
        expect_status(1, 0, -1, 1, "during rst_n");
        reg_command(COMMIT, 80);
        if (clk_resets == resets_before || ack_rise_edge < clk_rise_edge + 5)
          fail("commit acknowledged before the clk domain left reset");
      end
    join
    cfg_wait(3);
    expect_status(0, 0, -1, 0, "commit landed after rst_n");
    wait_clk_ready();
    next_word = 0;
    send_group(6, sent);
    wait_drain();

    // window start while a window is running
    start_window(1000, "long window");
    clk_step();
    send_group(3, sent);
    wait_drain();
    cfg_wait(3);
    expect_status(0, 1, 0, 0, "long window running");
    expect_bins_zero(2, "bin read while counting");
    base = exit_count;
    start_window(5, "restarted window");
    clk_step();
    send_group(7, sent);
    wait_drain();
    wait_window_done(base + 5, "restarted window");
    check_window(base, base, 5, "restarted window");
    note($sformatf("%0d words checked on table B", checked_words[1]));
  endtask

  // histogram windows over the gaps case
  task automatic test_histogram();
    int sent;
    int base;
    int lo;
    int hi;
    int length;
    int req_edge;
    int ack_edge;

    load_case("gaps");
    if (!levels_are_default(levels_a)) fail("gaps is expected on the default table");
    clear_scoreboard();
    start_both_resets(40.0);
    expect_status(1, 0, 0, 0, "after reset");
    expect_bins_zero(2, "no window yet");
    next_word = 0;

    start_window(1, "window of 1");
    base = exit_count;
    clk_step();
    send_group(3, sent);
    wait_drain();
    wait_window_done(base + 1, "window of 1");
    check_window(base, base, 1, "window of 1");

    start_window(5, "window of 5");
    base = exit_count;
    clk_step();
    send_group(9, sent);
    wait_drain();
    wait_window_done(base + 5, "window of 5");
    check_window(base, base, 5, "window of 5");

    base = exit_count;
    length = group_end(next_word, 6) - next_word + 1;
    start_window(length, "window ending on its last word");
    clk_step();
    send_group(6, sent);
    wait_drain();
    wait_window_done(base + length, "window ending on its last word");
    check_window(base, base, length, "window ending on its last word");

    base = exit_count;
    length = group_end(next_word, 3) - next_word + 1 + 2;
    start_window(length, "window across a pause");
    clk_step();
    send_group(3, sent);
    wait_drain();
    cfg_wait(3);
    expect_status(1, 1, 0, 0, "window across a pause");
    expect_bins_zero(2, "bin read while counting");
    clk_step();
    send_group(3, sent);
    wait_drain();
    wait_window_done(base + length, "window across a pause");
    check_window(base, base, length, "window across a pause");

    start_window(0, "window of 2^24");
    clk_step();
    send_group(2, sent);
    wait_drain();
    cfg_wait(3);
    expect_status(1, 1, 0, 0, "window of 2^24");
    expect_bins_zero(3, "window of 2^24");

    start_window(100, "window to be restarted");
    clk_step();
    send_group(4, sent);
    wait_drain();
    cfg_wait(3);
    expect_status(1, 1, 0, 0, "window to be restarted");
    base = exit_count;
    start_window(7, "restart while quiet");
    clk_step();
    send_group(10, sent);
    wait_drain();
    wait_window_done(base + 7, "restart while quiet");
    check_window(base, base, 7, "restart while quiet");

    // restart under traffic: the first counted word is only bounded
    reg_write(ADDR_WINDOW_LENGTH, 32'd40);
    reg_command(WINDOW_START, 40);
    base = exit_count;
    if (word_count - next_word < 60) fail($sformatf("bench: %0d gaps words left for the restart", word_count - next_word));
    clk_step();
    fork
      send_words(next_word, word_count - next_word, 1'b0, 1'b0);
      begin
        while (exit_count < base + 10) cfg_step();
        reg_command(WINDOW_START, 40);
        req_edge = last_req_edge;
        ack_edge = ack_rise_edge;
        expect_status(-1, -1, 0, -1, "right after a restart under traffic");
      end
    join
    wait_drain();
    lo = exit_count;
    hi = exit_count;
    for (int k = exit_count - 1; k >= base; k--) begin
      if (exit_edge[k] > req_edge) lo = k;
      if (exit_edge[k] > ack_edge) hi = k;
    end
    wait_window_done(lo + 40, "restart under traffic");
    check_window(lo, hi, 40, "restart under traffic");
    note($sformatf("%0d words exact", checked_words[0]));

    // bin 31 passes 2^16, so the carry into the upper half is counted
    test_case("clean", 1'b0, 1'b0);
    commit_start_windows();
  endtask

  // A commit and a window start in one write under traffic. The window starts
  // as the update begins, so a short window ends before the acknowledge and
  // its done must still set WINDOW_DONE once the write completes. The counted
  // words may have seen a mixed table, so the bins are summed from the words
  // as they left.
  task automatic commit_start_windows();
    int lengths [4];
    int in_use;
    int lo;
    int hi;
    int last_counted;
    string what;

    load_case("levelpatch");
    if (!has_table_b) fail("histogram needs levelpatch tables A and B");
    lengths = '{1, 2, 8, 16};
    in_use = 0;
    foreach (lengths[i]) begin
      what = $sformatf("commit and start, window of %0d", lengths[i]);
      clear_scoreboard();
      write_changed_entries(1 - in_use);
      reg_write(ADDR_WINDOW_LENGTH, 32'(lengths[i]));
      table_before = in_use;
      table_after = 1 - in_use;
      traffic_stop = NEVER;
      clk_step();
      fork
        send_until_stop(1);
        begin
          while (exit_count < 4) cfg_step();
          track_change = 1'b1;
          reg_command(COMMIT | WINDOW_START, 40);
          track_change = 1'b0;
          change_ack_edge = ack_rise_edge;
          traffic_stop = ack_rise_edge + 12;
        end
      join
      wait_drain();
      in_use = 1 - in_use;

      // The start fires at least 19 clk cycles before the acknowledge leaves
      // the clk domain, which bounds the window's first word from above.
      lo = first_exit_after(change_req_edge);
      hi = first_exit_after(change_ack_edge - UPDATE_CYCLES);
      if (hi < lo) fail($sformatf("%s: reg_ack rose %0d clk cycles after reg_req", what, change_ack_edge - change_req_edge));
      wait_window_done(lo + lengths[i], what);
      check_window(lo, hi, lengths[i], what, 1'b1);
      last_counted = exit_edge[window_first + lengths[i] - 1];
      note($sformatf("%s: last counted word left %0d clk cycles before reg_ack, %0d words on the old table, %0d on the new",
                     what, change_ack_edge - last_counted, checked_words[table_before], checked_words[table_after]));
      if (checked_words[table_before] < 3 || checked_words[table_after] < 10)
        fail($sformatf("%s: %0d words checked on the old table, %0d on the new", what,
                       checked_words[table_before], checked_words[table_after]));
    end
  endtask

  // rst_n in mid-traffic: the words leaving in the four edges after the fall
  // are still exact, later ones are lost, junk sent in reset is ignored and
  // the stream after the release is exact from its first edge.
  task automatic clk_reset_in_traffic(real low_ns, bit with_cfg);
    int first_edge;
    int fall_at;
    clk_step();
    first_edge = clk_edges + 1;
    fall_at = first_edge + 39 + LATENCY - 6;
    fork
      begin
        send_words(0, 40, 1'b0, 1'b1);
        send_junk_over_reset();
        send_words(0, 40, 1'b0, 1'b1);
      end
      begin
        clk_until(fall_at);
        #(0.3);
        if (with_cfg) cfg_reset_fall();
        clk_reset_fall();
        #(low_ns);
        if (with_cfg) cfg_reset_rise();
        clk_reset_rise();
      end
    join
  endtask

  // rst_n alone in mid-traffic, with a finished window that stays readable
  task automatic test_reset_clk();
    int base;
    int exits_before;

    load_case("short");
    clear_scoreboard();
    start_both_resets(40.0);
    start_window(8, "window before rst_n");
    base = exit_count;
    clk_step();
    send_words(0, 40, 1'b0, 1'b1);
    wait_drain();
    wait_window_done(base + 8, "window before rst_n");
    reg_write(ADDR_LEVEL + 10'd7, 32'h0000_0015);
    exits_before = exit_count;
    fork
      clk_reset_in_traffic(60.0, 1'b0);
      begin
        wait (clk_in_reset);
        cfg_wait(5);
        if (!clk_in_reset) fail("bench: rst_n released before the status read");
        expect_status(1, 0, 1, 1, "during rst_n");
        reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during rst_n");
        reg_expect(ADDR_LEVEL + 10'd7, 32'hFFFF_FFFF, 32'h0000_0015, "LEVEL[7] during rst_n");
        reg_write(ADDR_WINDOW_LENGTH, 32'd123);
        reg_expect(ADDR_WINDOW_LENGTH, 32'h00FF_FFFF, 32'd123, "WINDOW_LENGTH during rst_n");
        check_window(base, base, 8, "finished window during rst_n");
      end
    join
    wait_drain();
    if (exit_count - exits_before != 38 + 40)
      fail($sformatf("%0d words left around rst_n, expected %0d", exit_count - exits_before, 38 + 40));
    cfg_wait(3);
    expect_status(1, 0, 1, 0, "after rst_n");
    check_window(base, base, 8, "finished window after rst_n");
    note($sformatf("rst_n alone: %0d words exact, window kept", checked_words[0]));
  endtask

  // cfg_rst_n alone in mid-traffic and in the middle of a commit
  task automatic test_reset_cfg();
    int sent;
    int hold;
    int base;
    logic [7:0] defaults [16];

    default_levels(defaults);
    load_case("levelchange");
    if (!has_table_b) fail("reset_cfg needs levelchange tables A and B");
    start_both_resets(40.0);
    clear_scoreboard();
    write_table(levels_b, 1'b0);
    reg_command(COMMIT, 40);
    start_window(4, "window before cfg_rst_n");
    table_before = 1;
    table_after = 1;
    wait_clk_ready();
    fork
      send_words(0, 160, 1'b0, 1'b1);
      begin
        int seen;
        wait_window_done(4, "window before cfg_rst_n");
        if (flight.size() == 0) fail("bench: no traffic at cfg_rst_n");

        // a request held over the reset waits, then is served
        @(negedge cfg_clk);
        cfg_reset_fall();
        cfg_until(cfg_fall_edge + 3);
        reg_we = 1'b0;
        reg_addr = ADDR_LEVEL + 10'd4;
        reg_req = 1'b1;
        cfg_wait(3);
        @(negedge cfg_clk);
        cfg_reset_rise();
        seen = 0;
        for (int n = 1; n <= 6; n++) begin
          @(cfg_cb);
          if (cfg_cb.reg_ack === 1'b1) begin
            seen = n;
            break;
          end
        end
        if (seen == 0 || seen > 5)
          fail("request held over cfg_rst_n not served by the 4th cfg_clk edge after the release");
        if (cfg_cb.reg_rdata !== {26'b0, default_level(4)})
          fail($sformatf("LEVEL[4] read 0x%08h after cfg_rst_n, expected the default", cfg_cb.reg_rdata));
        #(CFG_DRIVE_NS);
        reg_req = 1'b0;
        repeat (3) @(cfg_cb);
        if (cfg_cb.reg_ack !== 1'b0) fail("reg_ack held after the request fell");
        #(CFG_DRIVE_NS);

        // a request in the first cycle after a minimum reset
        if (flight.size() == 0) fail("bench: no traffic at the second cfg_rst_n");
        reset_pulse(1'b0, 1'b1, MIN_RESET_NS);
        cfg_until(cfg_rise_edge + 2);
        reg_expect(ADDR_WINDOW_LENGTH, 32'h00FF_FFFF, 32'h0, "WINDOW_LENGTH in the first cycle after cfg_rst_n");
        expect_status(0, 0, 0, 0, "after cfg_rst_n");
        expect_table(defaults, "shadow after cfg_rst_n");
        expect_bins_zero(3, "after cfg_rst_n");
      end
    join
    wait_drain();
    if (exit_count != 160 || checked_words[1] < 159)
      fail($sformatf("%0d words left, %0d exact on table B, of 160", exit_count, checked_words[1]));
    note("cfg_rst_n alone: stream exact on the kept table, port back to reset values");

    // The commit cut by the reset carries table B, which is also in use, so
    // only the commit in the first cycle after the reset can load the default
    // shadow. The master drops its request with the reset.
    next_word = 160;
    write_table(levels_b, 1'b0);
    for (hold = 1; hold <= 3; hold++) begin
      reg_we = 1'b1;
      reg_addr = ADDR_CONTROL;
      reg_wdata = COMMIT;
      reg_req = 1'b1;
      cfg_wait(hold);
      @(negedge cfg_clk);
      cfg_reset_fall();
      reg_req = 1'b0;
      #(MIN_RESET_NS);
      cfg_reset_rise();
      cfg_until(cfg_rise_edge + 2);
      reg_command(COMMIT, 40);
      cfg_wait(3);
      expect_status(0, 0, 0, 0, $sformatf("commit after cfg_rst_n %0d cycles into a commit", hold));
      table_before = 0;
      table_after = 0;
      clk_step();
      send_group(6, sent);
      wait_drain();
      if (checked_words[0] < 5 * hold)
        fail($sformatf("commit after cfg_rst_n %0d cycles into a commit: %0d words on the default table", hold, checked_words[0]));
      write_table(levels_b, 1'b0);
      reg_command(COMMIT, 40);
      table_before = 1;
      table_after = 1;
      clk_step();
      send_group(6, sent);
      wait_drain();
    end
    note($sformatf("commits in the first cycle after cfg_rst_n: %0d words on the default table, %0d on table B",
                   checked_words[0], checked_words[1]));

    // A window running at cfg_rst_n still counts in the clk domain, but its
    // done must not set WINDOW_DONE. The next start makes the bins readable.
    base = exit_count;
    start_window(80, "window over cfg_rst_n");
    clk_step();
    fork
      send_words(100, 90, 1'b0, 1'b1);
      begin
        while (exit_count < base + 4) cfg_step();
        reset_pulse(1'b0, 1'b1, MIN_RESET_NS);
        cfg_until(cfg_rise_edge + 2);
        reg_expect(ADDR_WINDOW_LENGTH, 32'h00FF_FFFF, 32'h0, "WINDOW_LENGTH after cfg_rst_n in a window");
        expect_status(0, 1, 0, 0, "window running after cfg_rst_n");
        if (exit_count >= base + 80) fail("bench: window over cfg_rst_n ended before the status read");
      end
    join
    wait_drain();
    cfg_wait(3);
    expect_status(0, 0, 0, 0, "window over cfg_rst_n finished");
    expect_bins_zero(4, "window over cfg_rst_n finished");

    // One lead word gives the next window a known first word.
    send_words(190, 1, 1'b0, 1'b1);
    wait_drain();
    base = exit_count;
    start_window(6, "first window after cfg_rst_n");
    clk_step();
    send_words(191, 9, 1'b0, 1'b1);
    wait_drain();
    wait_window_done(base + 6, "first window after cfg_rst_n");
    check_window(base, base, 6, "first window after cfg_rst_n");
    note("window over cfg_rst_n unreadable, next window readable");
    cut_commit_sweep();
  endtask

  // cfg_rst_n at its minimum length falls in each cfg_clk cycle of a commit
  // write of table B, from the cycle of its reg_req to just past its reg_ack.
  // The master drops its request with the fall. The first control write
  // after the reset is a commit of the default shadow, or a start of a short
  // window. The cut commit is carried out in full or dropped, so the words
  // sampled after the next reg_ack must use table A after the commit, and
  // after the start whichever of A and B the cut commit left. WINDOW_LENGTH
  // also resets, so the start needs a length write ahead of it.
  localparam int CUT_CYCLES = 11;
  localparam int CUT_WINDOW = 2;

  task automatic cut_commit(int offset, bit then_start, inout int in_use, inout int landed);
    int base;
    string what;
    what = $sformatf("cfg_rst_n %0d cfg_clk cycles into a commit, then %s", offset,
                     then_start ? "a window start" : "a commit");
    clear_scoreboard();
    table_before = in_use;
    table_after = then_start ? 2 : 0;
    traffic_stop = NEVER;
    fork
      send_until_stop(1);
      begin
        reg_we = 1'b1;
        reg_addr = ADDR_CONTROL;
        reg_wdata = COMMIT;
        reg_req = 1'b1;
        change_req_edge = clk_edges;
        repeat (offset) begin
          @(cfg_cb);
          if (cfg_cb.reg_ack === 1'b1) begin
            #(CFG_DRIVE_NS);
            reg_req = 1'b0;
          end
        end
        @(negedge cfg_clk);
        cfg_reset_fall();
        reg_req = 1'b0;
        #(MIN_RESET_NS);
        cfg_reset_rise();
        cfg_until(cfg_rise_edge + 2);
        if (then_start) begin
          reg_write(ADDR_WINDOW_LENGTH, 32'(CUT_WINDOW));
          base = exit_count;
          reg_command(WINDOW_START, 40);
        end else begin
          reg_command(COMMIT, 40);
        end
        change_ack_edge = ack_rise_edge;
        traffic_stop = ack_rise_edge + 12;
      end
    join

    // The next table B goes to the shadow while the words drain.
    fork
      wait_drain();
      begin
        write_changed_entries(1);
        if (then_start) wait_window_done(base + CUT_WINDOW, what);
      end
    join
    if (checked_words[0] + checked_words[1] < 10)
      fail($sformatf("%s: only %0d words checked after the next reg_ack", what, checked_words[0] + checked_words[1]));
    in_use = then_start ? ((table_lock < 0) ? in_use : table_lock) : 0;
    if (then_start && table_lock == 1) landed++;
    if (verbose) note($sformatf("%s: table %s in use", what, (in_use == 0) ? "A" : "B"));
  endtask

  task automatic cut_commit_sweep();
    int in_use;
    int landed;

    load_case("levelpatch");
    if (!has_table_b) fail("reset_cfg needs levelpatch tables A and B");
    clear_scoreboard();
    reset_pulse(1'b0, 1'b1, MIN_RESET_NS);
    wait_cfg_ready();
    reg_command(COMMIT, 40);
    write_changed_entries(1);
    in_use = 0;
    landed = 0;
    for (int offset = 0; offset < CUT_CYCLES; offset++) begin
      cut_commit(offset, 1'b1, in_use, landed);
      cut_commit(offset, 1'b0, in_use, landed);
    end
    note($sformatf("cut commits: %0d of %0d carried out before a window start, every commit after the reset exact",
                   landed, CUT_CYCLES));
  endtask

  // minimum resets from a random start
  task automatic test_reset_min();
    logic [7:0] defaults [16];
    default_levels(defaults);
    load_case("short");
    clear_scoreboard();

    // no reset before the first one
    #(25.3);
    reset_pulse(1'b1, 1'b1, MIN_RESET_NS);
    fork
      begin
        cfg_until(cfg_rise_edge + 2);
        reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first cycle after both resets");
        cfg_wait(2);
        expect_status(1, 0, 0, 0, "after both resets");
        reg_expect(ADDR_WINDOW_LENGTH, 32'h00FF_FFFF, 32'h0, "WINDOW_LENGTH after both resets");
        expect_table(defaults, "after both resets");
        expect_bins_zero(3, "after both resets");
      end
      begin
        wait_clk_ready();
        send_words(0, 40, 1'b0, 1'b1);
      end
    join
    wait_drain();
    note("both resets from a random start");

    // rst_n alone, then cfg_rst_n alone while the new stream runs
    fork
      clk_reset_in_traffic(MIN_RESET_NS, 1'b0);
      begin
        wait (clk_in_reset);
        wait (!clk_in_reset);
        reg_write(ADDR_WINDOW_LENGTH, 32'd77);
        reg_write(ADDR_LEVEL + 10'd9, 32'h0000_002A);
        if (flight.size() == 0) fail("bench: no traffic at cfg_rst_n");
        reset_pulse(1'b0, 1'b1, MIN_RESET_NS);
        cfg_until(cfg_rise_edge + 2);
        reg_expect(ADDR_WINDOW_LENGTH, 32'h00FF_FFFF, 32'h0, "WINDOW_LENGTH in the first cycle after cfg_rst_n");
        reg_expect(ADDR_LEVEL + 10'd9, 32'hFFFF_FFFF, {26'b0, default_level(9)}, "LEVEL[9] after cfg_rst_n");
        expect_status(1, 0, 0, 0, "after cfg_rst_n");
      end
    join
    wait_drain();
    note("rst_n alone and cfg_rst_n alone");

    // both together in mid-traffic
    fork
      clk_reset_in_traffic(MIN_RESET_NS, 1'b1);
      begin
        wait (clk_in_reset);
        wait (!clk_in_reset);
        cfg_until(cfg_rise_edge + 2);
        reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first cycle after both resets");
        cfg_wait(2);
        expect_status(1, 0, 0, 0, "after both resets in traffic");
      end
    join
    wait_drain();
    note($sformatf("%0d words exact over all resets", checked_words[0]));
    reset_sweeps();
  endtask

  // rst_n at its minimum length swept over a commit handshake and over a
  // window's done crossing
  localparam int SWEEP_WORDS = 48;

  task automatic reset_sweeps();
    int span;
    int offset;
    int req_edge;
    int fall_edge;
    int commit_ack_edge;
    int commit_req_edge;
    int commit_done_edge;
    real fall_ns;
    real commit_ack_ns;
    real sweep_start_ns;
    int expect_b;
    int least;
    int flag;
    int base;
    int last_exit;
    int length;
    int readable;
    int outcomes [2];
    bins_t counts;
    string detail;
    logic [31:0] status;

    load_case("levelchange");
    if (!has_table_b) fail("reset_min needs levelchange tables A and B");
    clear_scoreboard();
    reset_pulse(1'b1, 1'b1, MIN_RESET_NS);
    wait_cfg_ready();
    expect_status(1, 0, 0, 0, "after both resets");
    write_table(levels_b, 1'b0);

    // length of an undisturbed commit, in clk cycles
    reg_command(COMMIT, 40);
    span = last_done_edge - last_req_edge;
    note($sformatf("commit handshake takes %0d clk cycles", span));
    outcomes = '{0, 0};

    // A reset that falls before reg_ack rises is followed by the commit, and
    // one that falls after it leaves the default table. The falls step by
    // one clk cycle over the whole handshake, so some land within a cycle of
    // the acknowledge, and by four cycles before the request and after the
    // handshake. Words go from the first edge that takes one. With the
    // commit pending at the fall they use table B from the 24th edge after
    // the rise, otherwise table A from the first word. A request raised in
    // the reset follows the rule at the port instead, table B after its
    // reg_ack.
    for (int d = -6; d <= span + 16; d += (d >= -2 && d < span) ? 1 : 4) begin
      clear_scoreboard();
      reset_pulse(1'b1, 1'b0, MIN_RESET_NS);
      wait_clk_ready();
      cfg_wait(4);
      expect_status(1, -1, -1, 0, $sformatf("before commit %0d", d));
      sweep_start_ns = $realtime;
      fork
        begin
          if (d < 0) begin
            wait (clk_in_reset);
            clk_until(clk_fall_edge - d);
            cfg_step();
          end
          reg_command(COMMIT, 120);
          if (d < 0) change_ack_edge = ack_rise_edge;
        end
        begin
          if (d >= 0) begin
            wait (reg_req === 1'b1);
            req_edge = clk_edges;
            if (d > 0) begin
              clk_until(req_edge + d);
              #(0.3);
            end
          end
          clk_reset_fall();
          fall_edge = clk_fall_edge;
          fall_ns = clk_fall_ns;
          expect_b = (ack_rise_ns < sweep_start_ns) ? 1 : 0;
          table_before = expect_b;
          table_after = expect_b;
          if (expect_b == 1) change_req_edge = fall_edge;
          #(MIN_RESET_NS);
          clk_reset_rise();
          if (expect_b == 1 && d >= 0) change_ack_edge = clk_rise_edge + COMMITTED_EDGE - 1;
          wait_clk_ready();
          send_words(0, SWEEP_WORDS, 1'b0, 1'b1);
        end
      join
      commit_req_edge = last_req_edge;
      commit_ack_edge = ack_rise_edge;
      commit_ack_ns = ack_rise_ns;
      commit_done_edge = ack_fall_edge;
      offset = fall_edge - commit_req_edge;
      wait_clk_ready();
      cfg_wait(4);
      read_status(status);
      flag = int'(status[DEFAULT_TABLE]);
      if (expect_b != ((fall_ns < commit_ack_ns) ? 1 : 0))
        fail($sformatf("bench: rst_n %0d cycles after the commit request, reg_ack seen out of order", fall_edge - commit_req_edge));
      if (flag != 1 - expect_b)
        fail($sformatf("rst_n %0d cycles after the commit request (acknowledge %0d to %0d): DEFAULT_TABLE %0d, expected %0d",
                       offset, commit_ack_edge - commit_req_edge, commit_done_edge - commit_req_edge, flag, 1 - expect_b));
      if (verbose) note($sformatf("commit sweep %0d: rst_n at %0d, acknowledge %0d to %0d, %0.3f ns after rst_n, DEFAULT_TABLE %0d",
                                  d, offset, commit_ack_edge - commit_req_edge, commit_done_edge - commit_req_edge,
                                  commit_ack_ns - fall_ns, flag));
      outcomes[expect_b]++;
      wait_drain();
      if (exit_count != SWEEP_WORDS || exit_edge[0] != accept_edge + LATENCY)
        fail($sformatf("rst_n %0d cycles after the commit request: %0d of %0d words left, the first at edge %0d, expected %0d",
                       offset, exit_count, SWEEP_WORDS, exit_edge[0], accept_edge + LATENCY));
      if (expect_b == 0) begin
        least = SWEEP_WORDS - 1;
      end else if (d >= 0) begin
        least = SWEEP_WORDS - (COMMITTED_EDGE - 5) - 1;
      end else begin
        least = accept_edge + SWEEP_WORDS - 2 - change_ack_edge;
        if (least < 4)
          fail($sformatf("bench: reg_ack %0d edges after rst_n rose leaves %0d words to check",
                         change_ack_edge - clk_rise_edge, least));
      end
      if (checked_words[expect_b] < least)
        fail($sformatf("rst_n %0d cycles after the commit request: %0d words checked on table %s, expected %0d",
                       offset, checked_words[expect_b], (expect_b == 1) ? "B" : "A", least));
    end
    note($sformatf("commit sweep: %0d outcomes on the default table, %0d on table B", outcomes[0], outcomes[1]));

    // The window stays readable exactly when rst_n falls after the edge that
    // follows the one putting its last word on out_valid. An earlier fall
    // reaches the histogram before that word is counted. Words sent after
    // the reset must neither finish the cut window nor change a finished one.
    // The falls step by one clk cycle from two cycles before the last word to
    // twelve after it, which covers the done's crossing to cfg_clk, and by
    // three cycles outside that range.
    length = 6;
    reg_write(ADDR_WINDOW_LENGTH, 32'(length));
    outcomes = '{0, 0};
    for (int d = -8; d <= 30; d += (d >= -2 && d < 12) ? 1 : 3) begin
      clear_scoreboard();
      reset_pulse(1'b1, 1'b0, MIN_RESET_NS);
      wait_clk_ready();
      reg_command(WINDOW_START, 40);
      base = exit_count;
      clk_step();
      fork
        send_words(0, length + 2, 1'b0, 1'b1);
        begin
          wait (index_edge[length - 1] != 0);
          last_exit = index_edge[length - 1] + LATENCY;
          clk_until(last_exit + d);
          #(0.3);
          clk_reset_fall();
          fall_edge = clk_fall_edge;
          #(MIN_RESET_NS);
          clk_reset_rise();
        end
      join
      wait_clk_ready();
      send_words(0, 4, 1'b0, 1'b1);
      wait_drain();
      cfg_wait(4);
      read_status(status);
      readable = (fall_edge >= last_exit + READABLE_FALL) ? 1 : 0;
      if (status[WINDOW_RUNNING] !== 1'b0 || status[WINDOW_DONE] !== 1'(readable))
        fail($sformatf("rst_n %0d cycles after the window's last word: STATUS 0x%08h, WINDOW_DONE should be %0d",
                       fall_edge - last_exit, status, readable));
      if (readable == 1) begin
        read_bins(counts);
        if (window_compare(base, length, counts, detail) != 0)
          fail($sformatf("rst_n %0d cycles after the window's last word: %s", fall_edge - last_exit, detail));
      end else begin
        expect_bins_zero(8, $sformatf("rst_n %0d cycles after the window's last word", fall_edge - last_exit));
      end
      if (verbose) note($sformatf("window sweep %0d: rst_n after edge %0d of the last word, WINDOW_DONE %0d",
                                  d, fall_edge - last_exit, int'(status[WINDOW_DONE])));
      outcomes[readable]++;
    end
    note($sformatf("window sweep: %0d unreadable, %0d readable", outcomes[0], outcomes[1]));
  endtask

  // Scan ports with scan_en held at 1, ahead of the ties case while both
  // resets are still low. The RTL joins each scan_in to its scan_out through
  // the lock-up latches, and the netlists through the chains, so the check
  // only asks that every scan_out follow its scan_in once the longest chain
  // has flushed. The clk chains get a toggling pattern, which also keeps the
  // tiles' rst toggling in the netlists, and the cfg_clk chain a level.
  localparam int SCAN_FLUSH_CYCLES = 5200;

  task automatic test_scan();
    logic [17:0] flushed [2];
    scan_en = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      for (int cycle = 0; cycle < SCAN_FLUSH_CYCLES; cycle++) begin
        scan_in[16:0] = {17{1'(phase ^ (cycle % 2))}};
        scan_in[17] = 1'(phase);
        clk_step();
      end
      flushed[phase] = scan_out;
    end
    scan_en = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < 18; chain++) begin
      if (flushed[0][chain] === flushed[1][chain])
        fail($sformatf("scan_out[%0d] stays at %b when scan_in[%0d] is inverted", chain, flushed[0][chain], chain));
    end
    note($sformatf("all 18 scan outputs follow their inputs after %0d cycles", SCAN_FLUSH_CYCLES));
  endtask

  // watchdog, in clk cycles per test
  function automatic int watchdog_cycles(string name);
    case (name)
      "reset_min": return 200000;
      "registers", "histogram", "reset_clk", "reset_cfg": return 60000;
      default: return 30000;
    endcase
  endfunction

  initial begin
    failed = 1'b0;
    clk = 1'b0;
    cfg_clk = 1'b0;
    clk_judge = 1'b0;
    cfg_judge = 1'b0;
    clk_in_reset = 1'b0;
    cfg_in_reset = 1'b0;
    cfg_quiet = 1'b0;
    clk_fall_edge = 0;
    clk_rise_edge = 0;
    accept_edge = NEVER;
    cfg_fall_edge = 0;
    cfg_rise_edge = 0;
    ack_rise_edge = 0;
    ack_fall_edge = 0;
    ack_rise_ns = 0.0;
    last_req_ns = 0.0;
    last_req_edge = 0;
    last_done_edge = 0;
    last_sent_edge = 0;
    after_command = 1'b0;
    track_change = 1'b0;
    next_word = 0;
    clear_scoreboard();

    in_valid = 1'b0;
    in_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    test_name = "workload";
    case_dir = "tests/cases";
    clk_period_ns = 0.952;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    llr_misses = $test$plusargs("llr_misses");
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns = real'($rtoi(clk_period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high_ns;

    // Most runs start in reset. The random-start runs leave both resets
    // released, so no flop has been reset before the first pulse.
    if (test_name == "reset_min") begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end

    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(CFG_PHASE_NS);
        forever begin
          cfg_clk = 1'b1;
          #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b0;
          #(CFG_PERIOD_NS / 2.0);
        end
      end
      begin
        #(real'(watchdog_cycles(test_name)) * clk_period_ns);
        fail("watchdog");
      end
    join_none

    note($sformatf("clk period %0.3f ns, cfg_clk period %0.3f ns", clk_period_ns, CFG_PERIOD_NS));
    if (!known_test(test_name)) begin
      fail({"unknown test ", test_name});
      test_done = 1'b1;
    end
    test_started = 1'b1;
    wait (test_done);

    repeat (4) clk_step();
    if (llr_miss_count > 0) fail($sformatf("%0d LLR fields differ", llr_miss_count));
    if (schedule_checked > 0)
      note($sformatf("commit schedule: %0d commits exact at reg_ack, %0d of them would show an acknowledge a cycle early, %0d one a cycle late",
                     schedule_checked, schedule_early, schedule_late));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // Each test runs in a process of its own, started once the clocks run.
  // The simulator builds each process as one function; with every test in
  // one process that function took most of the bench's build time.
  function automatic bit known_test(string name);
    case (name)
      "workload", "gaps", "saturate", "ties", "levels", "segments", "levelchange",
      "registers", "histogram", "reset_clk", "reset_cfg", "reset_min": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  `define SOD_TEST(NAME, CALLS) \
    initial begin \
      wait (test_started); \
      if (test_name == NAME) begin \
        CALLS \
        test_done = 1'b1; \
      end \
    end

  `SOD_TEST("workload", test_case("workload", 1'b0, 1'b1);)
  `SOD_TEST("gaps", test_case("gaps", 1'b1, 1'b0);)
  `SOD_TEST("saturate", test_case("saturate", 1'b0, 1'b0);)
  `SOD_TEST("ties", test_scan(); test_case("ties", 1'b0, 1'b0);)
  `SOD_TEST("levels", test_case("levels", 1'b0, 1'b0); test_case("equal_taps", 1'b0, 1'b0);)
  `SOD_TEST("segments", test_case("segments", 1'b0, 1'b0);)
  `SOD_TEST("levelchange", test_levelchange();)
  `SOD_TEST("registers", test_registers();)
  `SOD_TEST("histogram", test_histogram();)
  `SOD_TEST("reset_clk", test_reset_clk();)
  `SOD_TEST("reset_cfg", test_reset_cfg();)
  `SOD_TEST("reset_min", test_reset_min();)
  `undef SOD_TEST

endmodule
