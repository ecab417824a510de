// Clock gate, latch based, opened by test_enable in scan

module stsv_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk)
  );

endmodule
