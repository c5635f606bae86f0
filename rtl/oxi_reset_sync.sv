// ============================================================================
// oxi_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module oxi_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Asserted at once, released on the second rising edge
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan mode hands the reset to the pin so that tests control it
  assign rst_n = scan_mode ? rst_n_pin : second_stage;

endmodule
