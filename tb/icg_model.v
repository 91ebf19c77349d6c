// ============================================================================
// icg_model.v
// Behavioural integrated clock gate for simulation
// ============================================================================

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // Latch open while the clock is low
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
