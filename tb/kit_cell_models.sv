// ============================================================================
// kit_cell_models.sv
// Own behavioural models of kit cells for local runs
// ============================================================================

// Sign-off supplies its own cell models, so only local builds read this file.

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  // Latch open while the clock is low
  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
