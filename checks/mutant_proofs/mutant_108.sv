// Mutant 108: engine 1's llr_valid held at 1 where the reorder buffer reads it
//
// The original and the mutated reorder buffer take the same inputs. Engine 1's
// side comes from a real LLR unit with free inputs, engine 0's side and the LLR
// chain from the west are free, and the insert pulse is free but for the rule
// of the control: after a reset it comes only once engine 1 has written all 16
// of its positions. We assert that both copies drive the same LLR chain register
// in every cycle.
module mutant_108
  import sod_pkg::*;
`include "reorder_sources.svh"

  // engine 1's LLR unit
  logic                  engine1_valid;
  logic [3:0]            engine1_position;
  logic [PAIR_BITS-1:0]  engine1_value;

  sod_llr_unit u_llr (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .valid       (backward_valid),
    .position    (backward_position),
    .alpha       (alpha),
    .branch      (branch),
    .beta        (beta),
    .llr_valid   (engine1_valid),
    .llr_position(engine1_position),
    .llr_value   (engine1_value)
  );

  // both reorder buffers
  logic                     original_out_valid;
  logic [LLR_WORD_BITS-1:0] original_out_data;
  logic                     mutant_out_valid;
  logic [LLR_WORD_BITS-1:0] mutant_out_data;

  sod_reorder original (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .llr_valid    ({engine1_valid, engine0_valid}),
    .llr_position ({engine1_position, engine0_position}),
    .llr_value    ({engine1_value, engine0_value}),
    .llr_half     (2'b10),
    .insert       (insert),
    .llr_in_valid (llr_in_valid),
    .llr_in_data  (llr_in_data),
    .llr_out_valid(original_out_valid),
    .llr_out_data (original_out_data)
  );

  sod_reorder_mutant mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .llr_valid    ({engine1_valid, engine0_valid}),
    .llr_position ({engine1_position, engine0_position}),
    .llr_value    ({engine1_value, engine0_value}),
    .llr_half     (2'b10),
    .insert       (insert),
    .llr_in_valid (llr_in_valid),
    .llr_in_data  (llr_in_data),
    .llr_out_valid(mutant_out_valid),
    .llr_out_data (mutant_out_data)
  );

  // Positions that engine 1 has written since the reset, and whether its
  // present position and value were shown with a valid. The LLR unit changes
  // them without a valid only in the first cycle of a reset.
  logic [SUB_BLOCK-1:0] written_q = '0;
  logic                 shown_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= '0;
      shown_q <= 1'b0;
    end else if (engine1_valid) begin
      written_q[engine1_position] <= 1'b1;
      shown_q <= 1'b1;
    end
  end

  // insert rule of the control
  always_comb begin
    if (insert) begin
      assume (&written_q);
    end
  end

  // same power-up state in both copies
  for (genvar q = 0; q < SYMBOLS; q++) begin : g_pair
    always_comb begin
      if (power_up) begin
        assume (original.g_position[q].pair == mutant.g_position[q].pair);
      end
    end
  end

  always_comb begin
    if (power_up) begin
      assume (original_out_valid == mutant_out_valid);
      assume (original_out_data == mutant_out_data);
    end
  end

  // outputs
  always_comb begin
    assert (original_out_valid == mutant_out_valid);
    assert (original_out_data == mutant_out_data);
  end

  // Invariants for the induction. Engine 0's positions always agree, engine
  // 1's once written, and a position and value shown with a valid sit in the
  // buffer.
  // OUTPUTS_ONLY leaves them out, so that a bounded run fails on the outputs alone.
`ifndef OUTPUTS_ONLY
  for (genvar q = 0; q < SYMBOLS; q++) begin : g_helper
    if (q < SUB_BLOCK) begin : g_engine0
      always_comb assert (original.g_position[q].pair == mutant.g_position[q].pair);
    end else begin : g_engine1
      always_comb begin
        if (written_q[q - SUB_BLOCK]) begin
          assert (original.g_position[q].pair == mutant.g_position[q].pair);
        end
        if (shown_q && !engine1_valid && engine1_position == 4'(q - SUB_BLOCK)) begin
          assert (original.g_position[q].pair == engine1_value);
        end
      end
    end
  end

  always_comb begin
    if (written_q != '0) begin
      assert (shown_q);
    end
  end
`endif

`ifdef COVER
  // a position that only the mutant writes
  logic differs;

  always_comb begin
    differs = 1'b0;
    for (int q = SUB_BLOCK; q < SYMBOLS; q++) begin
      differs |= original.buffer[q*PAIR_BITS +: PAIR_BITS] != mutant.buffer[q*PAIR_BITS +: PAIR_BITS];
    end
    cover (!rst && differs);
  end
`endif

endmodule
