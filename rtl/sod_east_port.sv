// Output registers
module sod_east_port
  import sod_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     llr_valid,
  input  logic [LLR_WORD_BITS-1:0] llr_data,
  output logic                     out_valid,
  output logic [LLR_WORD_BITS-1:0] out_llr,
  output logic                     word_valid,
  output logic [LLR_WORD_BITS-1:0] word_llr
);

  logic                     word_valid_q;
  logic [LLR_WORD_BITS-1:0] word_llr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= llr_valid;
    end
  end

  // The data registers load zero when the stream stops and during reset, so
  // out_llr is driven straight from the flops.
  logic word_clk;
  logic take_word;

  assign take_word = llr_valid && !rst;

  sod_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (take_word || word_valid_q || rst),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_llr_q <= take_word ? llr_data : '0;
  end

  assign out_valid = word_valid_q;
  assign out_llr = word_llr_q;

  // histogram tap
  assign word_valid = word_valid_q;
  assign word_llr = word_llr_q;

endmodule
