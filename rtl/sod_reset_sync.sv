// Reset synchronizers and the reset pipeline to the tiles
module sod_reset_sync (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  output logic tile_rst,
  output logic clk_rst,
  output logic cfg_rst,
  output logic clk_reset_status
);

  // clk domain
  logic clk_reset_n_synced;
  logic tile_reset_q;
  logic top_reset_stage_q;
  logic top_reset_q;

  sod_sync u_clk_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (clk_reset_n_synced)
  );

  // The tiles register tile_rst once more, so our own copy takes two stages
  // to leave reset on the same edge as the tiles.
  always_ff @(posedge clk) begin
    tile_reset_q <= !clk_reset_n_synced;
    top_reset_stage_q <= !clk_reset_n_synced;
    top_reset_q <= top_reset_stage_q;
  end

  assign tile_rst = tile_reset_q;
  assign clk_rst = top_reset_q;

  // cfg_clk domain
  logic cfg_reset_n_synced;

  sod_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .d  (cfg_rst_n),
    .q  (cfg_reset_n_synced)
  );

  assign cfg_rst = !cfg_reset_n_synced;

  // clk reset seen from cfg_clk
  // We sample rst_n itself rather than the clk reset pipeline, so the command
  // crossing learns of a clk reset about one cfg_clk cycle sooner.
  logic clk_reset_n_cfg_synced;

  sod_sync u_clk_reset_status_sync (
    .clk(cfg_clk),
    .d  (rst_n),
    .q  (clk_reset_n_cfg_synced)
  );

  assign clk_reset_status = !clk_reset_n_cfg_synced;

endmodule
