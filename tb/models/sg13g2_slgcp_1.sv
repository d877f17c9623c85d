// ============================================================================
// sg13g2_slgcp_1.sv : latch-based clock gate with scan enable
// ============================================================================
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable_latched;

  // Enable latch, open while CLK is low
  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
