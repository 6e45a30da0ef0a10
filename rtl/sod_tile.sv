// Hardened tile: sample capture, engines, reorder buffer and chain registers
module sod_tile
  import sod_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [TAG_BITS-1:0]      tile_id,
  input  logic                     level_write,
  input  logic [LEVEL_INDEX_BITS-1:0] level_index,
  input  logic [LEVEL_BITS-1:0]    level_value,
  input  logic                     smp_in_valid,
  input  logic [TAG_BITS-1:0]      smp_in_tag,
  input  logic [WORD_BITS-1:0]     smp_in_data,
  output logic                     smp_out_valid,
  output logic [TAG_BITS-1:0]      smp_out_tag,
  output logic [WORD_BITS-1:0]     smp_out_data,
  input  logic                     llr_in_valid,
  input  logic [LLR_WORD_BITS-1:0] llr_in_data,
  output logic                     llr_out_valid,
  output logic [LLR_WORD_BITS-1:0] llr_out_data,
  input  logic                     scan_en,
  input  logic [TILE_CHAINS-1:0]   scan_in,
  output logic [TILE_CHAINS-1:0]   scan_out
);

  localparam int EDGE_BITS = OVERLAP * SAMPLE_BITS;

  logic rst_q;
  logic [TAG_BITS-1:0] tile_id_q;
  logic [TABLE_BITS-1:0] levels;

  logic [EDGE_BITS-1:0] tail_data;
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0][EDGE_BITS-1:0] slot_tail;
  logic [SLOTS-1:0][WORD_BITS-1:0] slot_own;
  logic [SLOTS-1:0][EDGE_BITS-1:0] slot_head;
  logic tail_valid;
  logic [SLOTS-1:0] slot_tail_valid;
  logic [SLOTS-1:0] slot_head_valid;

  logic [ENGINES-1:0] fw_valid;
  logic [ENGINES-1:0] fw_first;
  logic [ENGINES-1:0][SAMPLE_BITS-1:0] fw_sample;
  logic [ENGINES-1:0] fd_valid;
  logic [ENGINES-1:0] fd_first;
  logic [ENGINES-1:0] fd_pre_valid;
  logic [ENGINES-1:0][SAMPLE_BITS-1:0] fd_sample;
  logic [ENGINES-1:0] bw_valid;
  logic [ENGINES-1:0] bw_first;
  logic [ENGINES-1:0][SAMPLE_BITS-1:0] bw_sample;
  logic [ENGINES-1:0] bd_valid;
  logic [ENGINES-1:0] bd_first;
  logic [ENGINES-1:0] bd_post_valid;
  logic [ENGINES-1:0][SAMPLE_BITS-1:0] bd_sample;

  logic [ENGINES-1:0] llr_valid;
  logic [ENGINES-1:0][3:0] llr_position;
  logic [ENGINES-1:0][2*LLR_BITS-1:0] llr_value;
  logic [ENGINES-1:0] llr_half;
  logic insert;

  // reset and tile index
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // The tile index is a tie-off at the top. We register it so the tag
  // compare does not hang on the north pin budget.
  always_ff @(posedge clk) begin
    tile_id_q <= tile_id;
  end

  // level update bus
  logic                        level_write_q;
  logic                        level_bus_clk;
  logic [LEVEL_INDEX_BITS-1:0] level_index_q;
  logic [LEVEL_BITS-1:0]       level_value_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      level_write_q <= 1'b0;
    end else begin
      level_write_q <= level_write;
    end
  end

  sod_clock_gate u_level_bus_gate (
    .clk        (clk),
    .enable     (level_write),
    .test_enable(scan_en),
    .gated_clk  (level_bus_clk)
  );

  always_ff @(posedge level_bus_clk) begin
    level_index_q <= level_index;
    level_value_q <= level_value;
  end

  // level copy, one clock gate an entry
  localparam logic [TABLE_BITS-1:0] DEFAULT_LEVELS = default_table();

  for (genvar i = 0; i < LEVELS; i++) begin : g_level
    logic entry_clk;

    sod_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (rst_q || (level_write_q && level_index_q == LEVEL_INDEX_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst_q) begin
        levels[i*LEVEL_BITS +: LEVEL_BITS] <= DEFAULT_LEVELS[i*LEVEL_BITS +: LEVEL_BITS];
      end else begin
        levels[i*LEVEL_BITS +: LEVEL_BITS] <= level_value_q;
      end
    end
  end

  // capture
  sod_capture u_capture (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .tile_id        (tile_id_q),
    .smp_in_valid   (smp_in_valid),
    .smp_in_tag     (smp_in_tag),
    .smp_in_data    (smp_in_data),
    .smp_out_valid  (smp_out_valid),
    .smp_out_tag    (smp_out_tag),
    .smp_out_data   (smp_out_data),
    .tail_data      (tail_data),
    .tail_valid     (tail_valid),
    .slot_load      (slot_load),
    .slot_tail      (slot_tail),
    .slot_own       (slot_own),
    .slot_head      (slot_head),
    .slot_tail_valid(slot_tail_valid),
    .slot_head_valid(slot_head_valid)
  );

  // schedule
  sod_engine_control u_control (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .smp_data       (smp_out_data),
    .tail_data      (tail_data),
    .tail_valid     (tail_valid),
    .slot_load      (slot_load),
    .slot_tail      (slot_tail),
    .slot_own       (slot_own),
    .slot_head      (slot_head),
    .slot_tail_valid(slot_tail_valid),
    .slot_head_valid(slot_head_valid),
    .fw_valid       (fw_valid),
    .fw_first       (fw_first),
    .fw_sample      (fw_sample),
    .fd_valid       (fd_valid),
    .fd_first       (fd_first),
    .fd_pre_valid   (fd_pre_valid),
    .fd_sample      (fd_sample),
    .bw_valid       (bw_valid),
    .bw_first       (bw_first),
    .bw_sample      (bw_sample),
    .bd_valid       (bd_valid),
    .bd_first       (bd_first),
    .bd_post_valid  (bd_post_valid),
    .bd_sample      (bd_sample),
    .llr_half       (llr_half),
    .insert         (insert)
  );

  // engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    sod_engine u_engine (
      .clk          (clk),
      .rst          (rst_q),
      .scan_en      (scan_en),
      .levels       (levels),
      .fw_valid     (fw_valid[e]),
      .fw_first     (fw_first[e]),
      .fw_sample    (fw_sample[e]),
      .fd_valid     (fd_valid[e]),
      .fd_first     (fd_first[e]),
      .fd_pre_valid (fd_pre_valid[e]),
      .fd_sample    (fd_sample[e]),
      .bw_valid     (bw_valid[e]),
      .bw_first     (bw_first[e]),
      .bw_sample    (bw_sample[e]),
      .bd_valid     (bd_valid[e]),
      .bd_first     (bd_first[e]),
      .bd_post_valid(bd_post_valid[e]),
      .bd_sample    (bd_sample[e]),
      .llr_valid    (llr_valid[e]),
      .llr_position (llr_position[e]),
      .llr_value    (llr_value[e])
    );
  end

  // reorder and LLR chain
  sod_reorder u_reorder (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .llr_valid    (llr_valid),
    .llr_position (llr_position),
    .llr_value    (llr_value),
    .llr_half     (llr_half),
    .insert       (insert),
    .llr_in_valid (llr_in_valid),
    .llr_in_data  (llr_in_data),
    .llr_out_valid(llr_out_valid),
    .llr_out_data (llr_out_data)
  );

  // scan lock-up latches
  for (genvar i = 0; i < TILE_CHAINS; i++) begin : g_lockup
    sod_lockup u_lockup (
      .clk(clk),
      .d  (scan_in[i]),
      .q  (scan_out[i])
    );
  end

endmodule
