// Formal models of the kit's clock gate and of the clk reset

// Clock gate: the enable latch is open while CLK is low. The proofs turn each
// gate and its flops into flops with an enable (formalff -declockgate), which
// finds the gate only in this form and keeps the latch as the enable.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Synchronous reset from a register, in reset at power-up, and never shorter than MINIMUM cycles
module formal_reset #(
  parameter int MINIMUM = 12
) (
  input  logic clk,
  input  logic request,
  output logic rst,
  output logic power_up
);

  logic rst_q = 1'b1;
  logic power_up_q = 1'b1;
  logic [$clog2(MINIMUM+1)-1:0] cycles_q = '0;

  always_ff @(posedge clk) begin
    rst_q <= request;
    power_up_q <= 1'b0;
    if (!rst_q) begin
      cycles_q <= '0;
    end else if (cycles_q != MINIMUM - 1) begin
      cycles_q <= cycles_q + 1'b1;
    end
  end

  always_comb begin
    if (rst_q && cycles_q != MINIMUM - 1) begin
      assume (request);
    end
  end

  // The first cycle is a reset cycle, which the induction has to be told.
  always_comb begin
    if (power_up_q) begin
      assert (rst_q && cycles_q == '0);
    end
  end

  assign rst = rst_q;
  assign power_up = power_up_q;

endmodule
