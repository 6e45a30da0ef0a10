// Mutant 3: the clk reset no longer clears the histogram's stage valids
//
// Words that are in the histogram pipeline when a clk reset starts run on for
// up to three reset cycles, so the mutant can add them to the bins, which have
// no reset. A bin read returns 0 until the register port has seen the done of
// a window started after its own reset, and a start clears the bins before any
// word reaches them, so we compare bin_counts only while window_done is 1 after
// a start. window_running and window_done are compared in every cycle. The
// STRICT define compares bin_counts in every cycle as well.
module mutant_3
  import sod_pkg::*;
#(
  parameter int RESET_CYCLES = 12
) (
  input logic                     clk,
  input logic                     rst_request,
  input logic                     llr_valid_in,
  input logic [LLR_WORD_BITS-1:0] llr_data_in,
  input logic                     start_in,
  input logic [WINDOW_BITS-1:0]   window_length_in
);

  logic rst;
  logic power_up;

  // Every flop steps once a solver step, whatever clk does, and clk only
  // reaches the clock gates' latches. Held low, they pass the enable through.
  always_comb assume (!clk);

  formal_reset #(.MINIMUM(RESET_CYCLES)) u_reset (
    .clk     (clk),
    .request (rst_request),
    .rst     (rst),
    .power_up(power_up)
  );

  // Tile 15's chain register feeds the east port, and the command crossing
  // gives the start, which its fire term blocks while the clk reset is on.
  logic                     llr_valid;
  logic [LLR_WORD_BITS-1:0] llr_data;
  logic                     start_request;
  logic [WINDOW_BITS-1:0]   window_length;
  logic                     start_fire;

  always_ff @(posedge clk) begin
    llr_valid <= llr_valid_in;
    llr_data <= llr_data_in;
    start_request <= start_in;
    window_length <= window_length_in;
  end

  assign start_fire = start_request && !rst;

  logic                     word_valid;
  logic [LLR_WORD_BITS-1:0] word_llr;

  sod_east_port u_east_port (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .out_valid (),
    .out_llr   (),
    .word_valid(word_valid),
    .word_llr  (word_llr)
  );

  // both histograms
  logic [BINS-1:0][DATA_BITS-1:0] original_bins;
  logic                           original_running;
  logic                           original_done;
  logic [BINS-1:0][DATA_BITS-1:0] mutant_bins;
  logic                           mutant_running;
  logic                           mutant_done;

  sod_histogram original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word_llr      (word_llr),
    .start_fire    (start_fire),
    .window_length (window_length),
    .bin_counts    (original_bins),
    .window_running(original_running),
    .window_done   (original_done)
  );

  sod_histogram_mutant mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word_llr      (word_llr),
    .start_fire    (start_fire),
    .window_length (window_length),
    .bin_counts    (mutant_bins),
    .window_running(mutant_running),
    .window_done   (mutant_done)
  );

  // a window start since power-up
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    if (start_fire) begin
      started_q <= 1'b1;
    end
  end

  // outputs
  always_comb begin
    assert (original_running == mutant_running);
    assert (original_done == mutant_done);
`ifdef STRICT
    assert (original_bins == mutant_bins);
`else
    if (started_q && original_done) begin
      assert (original_bins == mutant_bins);
    end
`endif
  end

  // same power-up state in both copies
  logic same_control;
  logic same_stages;
  logic same_bins;

  always_comb begin
    same_control = original.accepting_q == mutant.accepting_q
      && original.words_left_q == mutant.words_left_q
      && original.decode_q == mutant.decode_q
      && original.carry_valid_q == mutant.carry_valid_q
      && original.carry_last_q == mutant.carry_last_q
      && original.clear_q == mutant.clear_q
      && original.window_running_q == mutant.window_running_q
      && original.window_done_q == mutant.window_done_q;
    same_stages = original.decode_valid_q == mutant.decode_valid_q
      && original.decode_last_q == mutant.decode_last_q
      && original.count_valid_q == mutant.count_valid_q
      && original.count_last_q == mutant.count_last_q
      && original.sum_valid_q == mutant.sum_valid_q
      && original.sum_last_q == mutant.sum_last_q;
    same_bins = original.bin_low_q == mutant.bin_low_q
      && original.bin_high_q == mutant.bin_high_q
      && original.bin_carry_q == mutant.bin_carry_q;
  end

  always_comb begin
    if (power_up) begin
      assume (same_control && same_stages && same_bins);
      assume (original.count_q == mutant.count_q);
      assume (original.sum_q == mutant.sum_q);
    end
  end

  // Invariants for the induction. In reset cycle k (k from 0) the mutant's
  // decode stage is empty from k = 2, its count stage from 3 and its sum stage
  // from 4. The bins part only in such a reset and meet again at the clear
  // after the next start, and done cannot rise in between.
`ifndef OUTPUTS_ONLY
  logic [3:0] reset_cycle;
  logic       mutant_decode;
  logic       mutant_count;
  logic       mutant_sum;
  logic       original_last;

  always_comb begin
    reset_cycle = u_reset.cycles_q;
    mutant_decode = mutant.decode_valid_q || mutant.decode_last_q;
    mutant_count = mutant.count_valid_q || mutant.count_last_q;
    mutant_sum = mutant.sum_valid_q || mutant.sum_last_q;
    original_last = original.decode_last_q || original.count_last_q || original.sum_last_q
      || original.carry_last_q;
  end

  always_comb begin
    assert (same_control);
    if (!rst) begin
      assert (same_stages);
    end
    if (rst && reset_cycle >= 4'd1) begin
      assert (!original.accepting_q && !u_east_port.word_valid_q);
      assert (!original.decode_valid_q && !original.count_valid_q && !original.sum_valid_q);
      assert (!original_last);
    end
    if (rst && reset_cycle >= 4'd2) assert (!mutant_decode);
    if (rst && reset_cycle >= 4'd3) assert (!mutant_count);
    if (rst && reset_cycle >= 4'd4) assert (!mutant_sum);
    if (!power_up) begin
      assert (2'(original.decode_last_q) + 2'(original.count_last_q) + 2'(original.sum_last_q)
              + 2'(original.carry_last_q) <= 2'd1);
      assert (!original.decode_last_q || original.decode_valid_q);
      assert (!original.count_last_q || original.count_valid_q);
      assert (!original.sum_last_q || original.sum_valid_q);
      assert (!original.carry_last_q || original.carry_valid_q);
      if (original_last) begin
        assert (!original.accepting_q);
      end
      if (original.count_last_q) begin
        assert (!original.decode_valid_q);
      end
      if (original.sum_last_q) begin
        assert (!original.decode_valid_q && !original.count_valid_q);
      end
      if (original.carry_last_q) begin
        assert (!original.decode_valid_q && !original.count_valid_q && !original.sum_valid_q);
      end
    end
    if (original.count_valid_q) begin
      assert (original.count_q == mutant.count_q);
    end
    if (original.sum_valid_q) begin
      assert (original.sum_q == mutant.sum_q);
    end
    if (started_q && original.window_done_q) begin
      assert (!original.accepting_q && !original_last && !original.carry_valid_q);
      assert (!original.decode_valid_q && !original.count_valid_q && !original.sum_valid_q);
      assert (!mutant_decode && !mutant_count && !mutant_sum);
    end
    if (started_q && !same_bins) begin
      assert (!original.window_done_q);
      assert (original.clear_q || (!original.accepting_q && !original_last));
    end
  end
`endif

`ifdef COVER
  // the bins part after a start
  always_comb begin
    cover (started_q && !same_bins && !rst);
  end
`endif

endmodule
