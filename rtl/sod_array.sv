// Gladex-SOD top level: port stages, register port and the row of tiles
module sod_array
  import sod_pkg::*;
(
  input  logic                     clk,
  input  logic                     cfg_clk,
  input  logic                     rst_n,
  input  logic                     cfg_rst_n,
  input  logic                     in_valid,
  input  logic [WORD_BITS-1:0]     in_data,
  output logic                     out_valid,
  output logic [LLR_WORD_BITS-1:0] out_llr,
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [ADDR_BITS-1:0]     reg_addr,
  input  logic [DATA_BITS-1:0]     reg_wdata,
  output logic                     reg_ack,
  output logic [DATA_BITS-1:0]     reg_rdata,
  input  logic                     scan_en,
  input  logic [TOP_CHAINS-1:0]    scan_in,
  output logic [TOP_CHAINS-1:0]    scan_out
);

  // resets
  logic tile_rst;
  logic clk_rst;
  logic cfg_rst;
  logic clk_reset_status;

  sod_reset_sync u_reset_sync (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .tile_rst        (tile_rst),
    .clk_rst         (clk_rst),
    .cfg_rst         (cfg_rst),
    .clk_reset_status(clk_reset_status)
  );

  // Chain signals between the tiles. Entry k feeds tile k from the west and
  // entry k + 1 leaves it on the east. The sample chain ends open at tile 15.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES:0]                     smp_valid;
  logic [TILES:0][TAG_BITS-1:0]       smp_tag;
  logic [TILES:0][WORD_BITS-1:0]      smp_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES:0]                     llr_valid;
  logic [TILES:0][LLR_WORD_BITS-1:0]  llr_data;
  logic [TILES:0][TILE_CHAINS-1:0]    tile_scan;

  // west port
  sod_west_port u_west_port (
    .clk      (clk),
    .rst      (clk_rst),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_data  (in_data),
    .smp_valid(smp_valid[0]),
    .smp_tag  (smp_tag[0]),
    .smp_data (smp_data[0])
  );

  assign llr_valid[0] = 1'b0;
  assign llr_data[0] = '0;
  assign tile_scan[0] = scan_in[TILE_CHAINS-1:0];

  // tiles
  logic [TILES-1:0][TAG_BITS-1:0] tile_id;
  logic                           level_write;
  logic [LEVEL_INDEX_BITS-1:0]    level_index;
  logic [LEVEL_BITS-1:0]          level_value;

  for (genvar k = 0; k < TILES; k++) begin : g_tile_id
    assign tile_id[k] = TAG_BITS'(k);
  end

  sod_tile u_tile [TILES-1:0] (
    .clk          (clk),
    .rst          (tile_rst),
    .tile_id      (tile_id),
    .level_write  (level_write),
    .level_index  (level_index),
    .level_value  (level_value),
    .smp_in_valid (smp_valid[TILES-1:0]),
    .smp_in_tag   (smp_tag[TILES-1:0]),
    .smp_in_data  (smp_data[TILES-1:0]),
    .smp_out_valid(smp_valid[TILES:1]),
    .smp_out_tag  (smp_tag[TILES:1]),
    .smp_out_data (smp_data[TILES:1]),
    .llr_in_valid (llr_valid[TILES-1:0]),
    .llr_in_data  (llr_data[TILES-1:0]),
    .llr_out_valid(llr_valid[TILES:1]),
    .llr_out_data (llr_data[TILES:1]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[TILES-1:0]),
    .scan_out     (tile_scan[TILES:1])
  );

  assign scan_out[TILE_CHAINS-1:0] = tile_scan[TILES];

  // east port
  logic                     word_valid;
  logic [LLR_WORD_BITS-1:0] word_llr;

  sod_east_port u_east_port (
    .clk       (clk),
    .rst       (clk_rst),
    .scan_en   (scan_en),
    .llr_valid (llr_valid[TILES]),
    .llr_data  (llr_data[TILES]),
    .out_valid (out_valid),
    .out_llr   (out_llr),
    .word_valid(word_valid),
    .word_llr  (word_llr)
  );

  // register port
  logic                           launch;
  logic                           launch_commit;
  logic                           launch_start;
  logic [TABLE_BITS-1:0]          shadow_table;
  logic [WINDOW_BITS-1:0]         window_length;
  logic                           crossing_idle;
  logic                           command_done;
  logic                           relaunch_start;
  logic                           default_in_use;
  logic                           window_running;
  logic                           window_done;
  logic [BINS-1:0][DATA_BITS-1:0] bin_counts;

  sod_reg_port u_reg_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk_reset_status(clk_reset_status),
    .default_in_use  (default_in_use),
    .window_running  (window_running),
    .window_done     (window_done),
    .bin_counts      (bin_counts),
    .launch          (launch),
    .launch_commit   (launch_commit),
    .launch_start    (launch_start),
    .shadow_table    (shadow_table),
    .window_length   (window_length),
    .crossing_idle   (crossing_idle),
    .command_done    (command_done),
    .relaunch_start  (relaunch_start)
  );

  // command crossing
  logic                   commit_fire;
  logic                   start_fire;
  logic [TABLE_BITS-1:0]  transfer_table;
  logic [WINDOW_BITS-1:0] transfer_length;
  logic                   update_busy;

  sod_command_crossing u_command_crossing (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .scan_en         (scan_en),
    .launch          (launch),
    .launch_commit   (launch_commit),
    .launch_start    (launch_start),
    .shadow_table    (shadow_table),
    .window_length   (window_length),
    .clk_reset_status(clk_reset_status),
    .crossing_idle   (crossing_idle),
    .command_done    (command_done),
    .relaunch_start  (relaunch_start),
    .clk             (clk),
    .clk_rst         (clk_rst),
    .update_busy     (update_busy),
    .commit_fire     (commit_fire),
    .start_fire      (start_fire),
    .transfer_table  (transfer_table),
    .transfer_length (transfer_length)
  );

  // level table
  sod_level_table u_level_table (
    .clk            (clk),
    .rst            (clk_rst),
    .scan_en        (scan_en),
    .commit_fire    (commit_fire),
    .transfer_table (transfer_table),
    .level_write    (level_write),
    .level_index    (level_index),
    .level_value    (level_value),
    .update_busy    (update_busy),
    .default_in_use (default_in_use)
  );

  // histogram
  sod_histogram u_histogram (
    .clk           (clk),
    .rst           (clk_rst),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_llr      (word_llr),
    .start_fire    (start_fire),
    .window_length (transfer_length),
    .bin_counts    (bin_counts),
    .window_running(window_running),
    .window_done   (window_done)
  );

  // The top's own flops are stitched into these chains after placement.
  sod_lockup u_clk_chain_lockup (
    .clk(clk),
    .d  (scan_in[TILE_CHAINS]),
    .q  (scan_out[TILE_CHAINS])
  );

  sod_lockup u_cfg_chain_lockup (
    .clk(cfg_clk),
    .d  (scan_in[TILE_CHAINS+1]),
    .q  (scan_out[TILE_CHAINS+1])
  );

endmodule
