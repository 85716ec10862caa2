// -----------------------------------------------------------------------------
// clk_gate.sv               integrated clock gate of the kit
// -----------------------------------------------------------------------------
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_n,
  output logic gclk
);

  // The gate stays open while its domain is in reset, so that a simulator
  // that starts the reset low, with no falling edge, still clears the
  // registers behind it on their first clock edge.
  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (enable | ~reset_n),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
