// Sample chain register and the tile's three sample slots
//
// Every word passes the chain register, and the tail register keeps the last
// 12 symbols of the most recent valid one. A word whose tag matches tile_id is
// loaded into the next slot in turn together with the current tail. For 9
// cycles after that the first valid word in the chain register leaves its
// first 12 symbols in the same slot as the next head.
module sod_capture
  import sod_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic [TAG_BITS-1:0]                       tile_id,
  input  logic                                      smp_in_valid,
  input  logic [TAG_BITS-1:0]                       smp_in_tag,
  input  logic [WORD_BITS-1:0]                      smp_in_data,
  output logic                                      smp_out_valid,
  output logic [TAG_BITS-1:0]                       smp_out_tag,
  output logic [WORD_BITS-1:0]                      smp_out_data,
  output logic [OVERLAP*SAMPLE_BITS-1:0]            tail_data,
  output logic                                      tail_valid,
  output logic [SLOTS-1:0]                          slot_load,
  output logic [SLOTS-1:0][OVERLAP*SAMPLE_BITS-1:0] slot_tail,
  output logic [SLOTS-1:0][WORD_BITS-1:0]           slot_own,
  output logic [SLOTS-1:0][OVERLAP*SAMPLE_BITS-1:0] slot_head,
  output logic [SLOTS-1:0]                          slot_tail_valid,
  output logic [SLOTS-1:0]                          slot_head_valid
);

  localparam int EDGE_BITS = OVERLAP * SAMPLE_BITS;
  localparam int WATCH_BITS = $clog2(HEAD_WINDOW + 1);

  logic chain_clk;
  logic capture;

  logic tail_clk;

  logic pointer_clk;
  logic [SLOTS-1:0] slot_next;
  logic [SLOTS-1:0] slot_last;

  logic [WATCH_BITS-1:0] watch_left;
  logic head_take;
  logic [SLOTS-1:0] head_load;

  // chain register
  sod_clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (smp_in_valid),
    .test_enable(scan_en),
    .gated_clk  (chain_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      smp_out_valid <= 1'b0;
    else
      smp_out_valid <= smp_in_valid;
  end

  always_ff @(posedge chain_clk) begin
    smp_out_tag <= smp_in_tag;
    smp_out_data <= smp_in_data;
  end

  assign capture = smp_out_valid && smp_out_tag == tile_id;

  // tail of the most recent valid word
  sod_clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (smp_out_valid),
    .test_enable(scan_en),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= smp_out_data[WORD_BITS-1 -: EDGE_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst)
      tail_valid <= 1'b0;
    else
      tail_valid <= tail_valid || smp_out_valid;
  end

  // slot rotation
  sod_clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (capture || rst),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst)
      slot_next <= SLOTS'(1);
    else
      slot_next <= {slot_next[SLOTS-2:0], slot_next[SLOTS-1]};
  end

  assign slot_last = {slot_next[0], slot_next[SLOTS-1:1]};
  assign slot_load = capture ? slot_next : '0;

  // next-head window
  always_ff @(posedge clk) begin
    if (rst)
      watch_left <= '0;
    else if (capture)
      watch_left <= WATCH_BITS'(HEAD_WINDOW);
    else if (head_take || watch_left == '0)
      watch_left <= '0;
    else
      watch_left <= watch_left - 1'b1;
  end

  assign head_take = smp_out_valid && watch_left != '0;
  assign head_load = head_take ? slot_last : '0;

  // sample slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    logic head_clk;
    logic flag_clk;
    logic tail_flag;
    logic head_flag;
    logic [EDGE_BITS-1:0] tail_field;
    logic [WORD_BITS-1:0] own_field;
    logic [EDGE_BITS-1:0] head_field;

    sod_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (slot_load[s] || rst),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    sod_clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_load[s]),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
    );

    sod_clock_gate u_flag_gate (
      .clk        (clk),
      .enable     (slot_load[s] || head_load[s] || rst),
      .test_enable(scan_en),
      .gated_clk  (flag_clk)
    );

    always_ff @(posedge slot_clk) begin
      tail_field <= tail_data;
      own_field <= smp_out_data;
    end

    always_ff @(posedge slot_clk) begin
      if (rst)
        tail_flag <= 1'b0;
      else
        tail_flag <= tail_valid;
    end

    always_ff @(posedge head_clk) begin
      head_field <= smp_out_data[EDGE_BITS-1:0];
    end

    // A slot load clears the flag and a head load sets it. The gate ticks
    // only for one of the two (or reset), so no hold term is needed.
    always_ff @(posedge flag_clk) begin
      if (rst)
        head_flag <= 1'b0;
      else
        head_flag <= head_load[s];
    end

    assign slot_tail[s] = tail_field;
    assign slot_own[s] = own_field;
    assign slot_head[s] = head_field;
    assign slot_tail_valid[s] = tail_flag;
    assign slot_head_valid[s] = head_flag;
  end

endmodule
