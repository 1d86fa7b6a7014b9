// =============================================================================
// sg13g2_slgcp_1.v
// Behavioral clock gate cell for simulation
// =============================================================================

`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  // Transparent while CLK is low, so the enable is held through the high phase
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
