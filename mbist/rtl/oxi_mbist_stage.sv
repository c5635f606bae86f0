// ============================================================================
// oxi_mbist_stage.sv
// Pipeline stage of the memory test's command or result
// ============================================================================

module oxi_mbist_stage #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH    = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_out <= '0;
    end else begin
      control_out <= control_in;
    end
  end

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
