module aoi_clk_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate passes every edge while its registers are in reset, so that a
  // register sees its reset at a clock edge too, as an ungated one does in a
  // simulation that starts with the reset already asserted.
  logic open;

  assign open = enable | ~reset_n;

  sg13g2_slgcp_1 u_gate (
    .CLK (clk),
    .GATE(open),
    .SCE (test_enable),
    .GCLK(gated_clk)
  );

endmodule
