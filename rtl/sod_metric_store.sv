// Forward-metric store of one engine
//
// The store holds alpha[0] to alpha[15] of one sub-block in flops, one clock
// gate per address. Its address direction alternates from one job to the
// next, so the next job can write each address in the cycle in which this
// job reads it. The read is combinational and returns the old value in that
// cycle.
module sod_metric_store
  import sod_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             write_valid,
  input  logic [3:0]                       write_index,
  input  logic [STATES*METRIC_BITS-1:0]    write_metric,
  input  logic                             read_valid,
  input  logic [3:0]                       read_index,
  output logic [STATES*METRIC_BITS-1:0]    read_metric
);

  logic write_reversed;
  logic read_reversed;
  logic [3:0] write_address;
  logic [3:0] read_address;
  logic [STATES*METRIC_BITS-1:0] word [SUB_BLOCK];

  // direction per job, flipped after its last access
  always_ff @(posedge clk) begin
    if (rst) begin
      write_reversed <= 1'b0;
      read_reversed <= 1'b0;
    end else begin
      if (write_valid && write_index == 4'd15) begin
        write_reversed <= !write_reversed;
      end
      if (read_valid && read_index == 4'd0) begin
        read_reversed <= !read_reversed;
      end
    end
  end

  assign write_address = write_index ^ {4{write_reversed}};
  assign read_address = read_index ^ {4{read_reversed}};

  // words
  for (genvar address = 0; address < SUB_BLOCK; address++) begin : g_word
    logic word_clk;
    logic [STATES*METRIC_BITS-1:0] value;

    sod_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (write_valid && write_address == 4'(address)),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= write_metric;
    end

    assign word[address] = value;
  end

  assign read_metric = word[read_address];

`ifndef SYNTHESIS
  // Checks start after a reset of at least four cycles with scan_en low. A
  // shorter pulse comes only from the synchronizers' random state at power-up,
  // and it need not reach the rest of the array on the same edges. Scan shift
  // leaves the state, and in a netlist the tiles' rst, to the chains.
  logic [2:0] reset_cycles = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= '0;
      reset_seen <= 1'b0;
    end else if (!rst) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // Every word must be read before the next job writes it again
  logic [SUB_BLOCK-1:0] unread;

  always_ff @(posedge clk) begin
    if (rst) begin
      unread <= '0;
    end else if (reset_seen) begin
      if (read_valid) begin
        assert (unread[read_address])
          else $error("sod_metric_store: address %0d read before it was written", read_address);
        unread[read_address] <= 1'b0;
      end
      if (write_valid) begin
        assert (!unread[write_address] || (read_valid && read_address == write_address))
          else $error("sod_metric_store: address %0d written again before it was read", write_address);
        unread[write_address] <= 1'b1;
      end
    end
  end
`endif

endmodule
