// Input registers and word tag counter
module sod_west_port
  import sod_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,
  output logic                 smp_valid,
  output logic [TAG_BITS-1:0]  smp_tag,
  output logic [WORD_BITS-1:0] smp_data
);

  logic                 word_valid_q;
  logic [TAG_BITS-1:0]  word_tag_q;
  logic [WORD_BITS-1:0] word_data_q;
  logic [TAG_BITS-1:0]  word_count_q;

  logic take_word;

  assign take_word = in_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= in_valid;
    end
  end

  // word registers
  logic word_clk;

  sod_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (take_word),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data_q <= in_data;
    word_tag_q <= word_count_q;
  end

  // tag counter
  logic count_clk;

  sod_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (take_word || rst),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      word_count_q <= '0;
    end else begin
      word_count_q <= word_count_q + 1'b1;
    end
  end

  assign smp_valid = word_valid_q;
  assign smp_tag = word_tag_q;
  assign smp_data = word_data_q;

endmodule
