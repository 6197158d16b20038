// Integrated clock gate wrapper
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate stays open during reset, so registers behind it see clock edges while their reset is
  // low. Simulators then clear them even when the reset was already low at time zero.
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable || !rst_n),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
