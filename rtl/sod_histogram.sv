// LLR-magnitude histogram of the words leaving the east port
//
// A window start clears the bins and counts the next WINDOW_LENGTH valid words
// (0 means 2^24). Each word runs through four stages: clamp and decode of the
// 64 magnitudes, a population count per bin for each group of 16 LLRs, the sum
// of the four groups, and the accumulation into the bins, whose upper halves
// take the carry one cycle later. A start while a window is running flushes
// the stages, so words already inside are dropped.
module sod_histogram
  import sod_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                word_valid,
  input  logic [LLR_WORD_BITS-1:0]            word_llr,
  input  logic                                start_fire,
  input  logic [WINDOW_BITS-1:0]              window_length,
  output logic [BINS-1:0][DATA_BITS-1:0]      bin_counts,
  output logic                                window_running,
  output logic                                window_done
);

  localparam int LLRS = LLR_WORD_BITS / LLR_BITS;
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = LLRS / GROUPS;
  localparam int COUNT_BITS = $clog2(GROUP_SIZE + 1);
  localparam int SUM_BITS = $clog2(LLRS + 1);
  localparam int MAGNITUDE_BITS = $clog2(BINS);

  // window control
  logic                   accepting_q;
  logic [WINDOW_BITS-1:0] words_left_q;
  logic                   take_word;
  logic                   last_word;
  logic                   counter_clk;

  assign take_word = word_valid && accepting_q && !start_fire;
  assign last_word = words_left_q == WINDOW_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      accepting_q <= 1'b0;
    end else if (start_fire) begin
      accepting_q <= 1'b1;
    end else if (take_word && last_word) begin
      accepting_q <= 1'b0;
    end
  end

  sod_clock_gate u_counter_gate (
    .clk        (clk),
    .enable     (rst || start_fire || take_word),
    .test_enable(scan_en),
    .gated_clk  (counter_clk)
  );

  // A length of 0 wraps to 2^24 - 1 on the first word, which gives 2^24 words.
  always_ff @(posedge counter_clk) begin
    if (rst) begin
      words_left_q <= '0;
    end else if (start_fire) begin
      words_left_q <= window_length;
    end else begin
      words_left_q <= words_left_q - 1'b1;
    end
  end

  // stage valids
  logic decode_valid_q;
  logic decode_last_q;
  logic count_valid_q;
  logic count_last_q;
  logic sum_valid_q;
  logic sum_last_q;

  always_ff @(posedge clk) begin
    if (rst || start_fire) begin
      decode_valid_q <= 1'b0;
      decode_last_q <= 1'b0;
      count_valid_q <= 1'b0;
      count_last_q <= 1'b0;
      sum_valid_q <= 1'b0;
      sum_last_q <= 1'b0;
    end else begin
      decode_valid_q <= take_word;
      decode_last_q <= take_word && last_word;
      count_valid_q <= decode_valid_q;
      count_last_q <= decode_last_q;
      sum_valid_q <= count_valid_q;
      sum_last_q <= count_last_q;
    end
  end

  // clamp and decode
  logic                       decode_clk;
  logic [LLRS-1:0][MAGNITUDE_BITS-1:0]  decode_d;
  logic [LLRS-1:0][MAGNITUDE_BITS-1:0]  decode_q;

  always_comb begin
    for (int j = 0; j < LLRS; j++) begin
      logic signed [LLR_BITS-1:0] llr;
      logic        [LLR_BITS-1:0] magnitude;
      logic  [MAGNITUDE_BITS-1:0] clamped;
      llr = word_llr[j*LLR_BITS +: LLR_BITS];
      magnitude = llr[LLR_BITS-1] ? LLR_BITS'(-llr) : LLR_BITS'(llr);
      clamped = magnitude > LLR_BITS'(BINS - 1) ? MAGNITUDE_BITS'(BINS - 1) : magnitude[MAGNITUDE_BITS-1:0];
      decode_d[j] = clamped;
    end
  end

  sod_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (take_word),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_q <= decode_d;
  end

  // population count per group
  logic                                   count_clk;
  logic [GROUPS-1:0][BINS-1:0][COUNT_BITS-1:0] count_d;
  logic [GROUPS-1:0][BINS-1:0][COUNT_BITS-1:0] count_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < BINS; b++) begin
        count_d[g][b] = '0;
        for (int j = 0; j < GROUP_SIZE; j++) begin
          count_d[g][b] = count_d[g][b] + COUNT_BITS'(decode_q[g*GROUP_SIZE + j] == MAGNITUDE_BITS'(b));
        end
      end
    end
  end

  sod_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (decode_valid_q),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_q <= count_d;
  end

  // sum of the groups
  logic                             sum_clk;
  logic [BINS-1:0][SUM_BITS-1:0]    sum_d;
  logic [BINS-1:0][SUM_BITS-1:0]    sum_q;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      sum_d[b] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        sum_d[b] = sum_d[b] + SUM_BITS'(count_q[g][b]);
      end
    end
  end

  sod_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (count_valid_q),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= sum_d;
  end

  // accumulation
  // The bins are split into a low and a high half with the carry between them
  // registered, which halves the adder in the loop. The high half lags by one
  // cycle, so the done flag waits for the last carry.
  localparam int LOW_BITS = DATA_BITS / 2;
  localparam int HIGH_BITS = DATA_BITS - LOW_BITS;

  logic                           bin_clk;
  logic [BINS-1:0][LOW_BITS-1:0]  bin_low_q;
  logic [BINS-1:0][HIGH_BITS-1:0] bin_high_q;
  logic [BINS-1:0]                bin_carry_q;
  logic                           carry_valid_q;
  logic                           carry_last_q;

  always_ff @(posedge clk) begin
    if (rst || start_fire) begin
      carry_valid_q <= 1'b0;
      carry_last_q <= 1'b0;
    end else begin
      carry_valid_q <= sum_valid_q;
      carry_last_q <= sum_valid_q && sum_last_q;
    end
  end

  // The bins clear one cycle after the start, which keeps the reset and the
  // crossing off the path into the accumulators. The start has flushed the
  // stages, so no word reaches the bins in that cycle.
  logic clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= start_fire;
    end
  end

  sod_clock_gate u_bin_gate (
    .clk        (clk),
    .enable     (clear_q || sum_valid_q || carry_valid_q),
    .test_enable(scan_en),
    .gated_clk  (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    for (int b = 0; b < BINS; b++) begin
      if (clear_q) begin
        bin_low_q[b] <= '0;
        bin_high_q[b] <= '0;
        bin_carry_q[b] <= 1'b0;
      end else begin
        {bin_carry_q[b], bin_low_q[b]} <= {1'b0, bin_low_q[b]} + (LOW_BITS + 1)'(sum_valid_q ? sum_q[b] : '0);
        bin_high_q[b] <= bin_high_q[b] + HIGH_BITS'(bin_carry_q[b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      bin_counts[b] = {bin_high_q[b], bin_low_q[b]};
    end
  end

  // window flags
  logic window_running_q;
  logic window_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_running_q <= 1'b0;
    end else if (start_fire) begin
      window_running_q <= 1'b1;
    end else if (carry_last_q) begin
      window_running_q <= 1'b0;
    end
  end

  // The done flag has no reset so that a window which finished just before a
  // clk reset still reaches the register port. Only a window start clears it,
  // and the register port ignores it until that start has been acknowledged.
  always_ff @(posedge clk) begin
    if (start_fire) begin
      window_done_q <= 1'b0;
    end else if (carry_last_q && !rst) begin
      window_done_q <= 1'b1;
    end
  end

  assign window_running = window_running_q;
  assign window_done = window_done_q;

endmodule
