// West port, reset pipeline and the capture stages of tiles 0 to 3, wired as in
// sod_array and sod_tile. After a reset of at least 4 cycles no tile other than
// tile 0 may load a slot while its tail flag source (tail_valid) is 0.
module capture_tail
  import sod_pkg::*;
#(
  parameter int CHECK_FROM = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data
);
  localparam int CHAIN = 4;

  logic tile_rst, clk_rst, cfg_rst, clk_reset_status;
  sod_reset_sync u_reset_sync (
    .clk(clk), .cfg_clk(clk), .rst_n(rst_n), .cfg_rst_n(1'b1),
    .tile_rst(tile_rst), .clk_rst(clk_rst), .cfg_rst(cfg_rst), .clk_reset_status(clk_reset_status)
  );

  logic [CHAIN:0]                 smp_valid;
  logic [CHAIN:0][TAG_BITS-1:0]   smp_tag;
  logic [CHAIN:0][WORD_BITS-1:0]  smp_data;

  sod_west_port u_west_port (
    .clk(clk), .rst(clk_rst), .scan_en(1'b0), .in_valid(in_valid), .in_data(in_data),
    .smp_valid(smp_valid[0]), .smp_tag(smp_tag[0]), .smp_data(smp_data[0])
  );

  logic [CHAIN-1:0] rst_q;
  logic [CHAIN-1:0][TAG_BITS-1:0] tile_id_q;
  logic [CHAIN-1:0] tail_valid;
  logic [CHAIN-1:0][SLOTS-1:0] slot_load;

  for (genvar k = 0; k < CHAIN; k++) begin : g_tile
    logic [OVERLAP*SAMPLE_BITS-1:0] tail_data;
    logic [SLOTS-1:0][OVERLAP*SAMPLE_BITS-1:0] slot_tail, slot_head;
    logic [SLOTS-1:0][WORD_BITS-1:0] slot_own;
    logic [SLOTS-1:0] slot_tail_valid, slot_head_valid;

    always_ff @(posedge clk) begin
      rst_q[k] <= tile_rst;
      tile_id_q[k] <= TAG_BITS'(k);
    end

    sod_capture u_capture (
      .clk(clk), .rst(rst_q[k]), .scan_en(1'b0), .tile_id(tile_id_q[k]),
      .smp_in_valid(smp_valid[k]), .smp_in_tag(smp_tag[k]), .smp_in_data(smp_data[k]),
      .smp_out_valid(smp_valid[k+1]), .smp_out_tag(smp_tag[k+1]), .smp_out_data(smp_data[k+1]),
      .tail_data(tail_data), .tail_valid(tail_valid[k]), .slot_load(slot_load[k]),
      .slot_tail(slot_tail), .slot_own(slot_own), .slot_head(slot_head),
      .slot_tail_valid(slot_tail_valid), .slot_head_valid(slot_head_valid)
    );
  end

  // reset seen for 4 cycles in every tile
  logic [2:0] reset_cycles = '0;
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!(&rst_q)) reset_cycles <= '0;
    else if (reset_cycles != 3'd4) reset_cycles <= reset_cycles + 3'd1;
    else reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      for (int k = CHECK_FROM; k < CHAIN; k++) begin
        if (!rst_q[k]) assert (!(|slot_load[k] && !tail_valid[k]));
      end
    end
  end
endmodule
