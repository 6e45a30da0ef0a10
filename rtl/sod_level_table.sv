// Level table in use and its broadcast register
module sod_level_table
  import sod_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  commit_fire,
  input  logic [TABLE_BITS-1:0] transfer_table,
  output logic [TABLE_BITS-1:0] level_broadcast,
  output logic                  default_in_use
);

  // table in use
  logic                  table_clk;
  logic [TABLE_BITS-1:0] table_q;

  sod_clock_gate u_table_gate (
    .clk        (clk),
    .enable     (rst || commit_fire),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      table_q <= default_table();
    end else begin
      table_q <= transfer_table;
    end
  end

  // default flag
  logic default_table_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      default_table_q <= 1'b1;
    end else if (commit_fire) begin
      default_table_q <= 1'b0;
    end
  end

  // broadcast to the tiles, one cycle behind every load of the table
  logic                  broadcast_load_q;
  logic                  broadcast_clk;
  logic [TABLE_BITS-1:0] level_broadcast_q;

  always_ff @(posedge clk) begin
    broadcast_load_q <= rst || commit_fire;
  end

  sod_clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (broadcast_load_q),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    level_broadcast_q <= table_q;
  end

  assign level_broadcast = level_broadcast_q;
  assign default_in_use = default_table_q;

endmodule
