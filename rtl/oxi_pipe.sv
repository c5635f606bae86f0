// ============================================================================
// oxi_pipe.sv
// Register chain for cross-die buses
// ============================================================================

module oxi_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1,
  parameter bit RESET  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_q [STAGES];

  // Control tags are reset so that no stale pulse leaves after a reset
  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int index = 0; index < STAGES; index++) begin
          stage_q[index] <= '0;
        end
      end else begin
        stage_q[0] <= data_in;
        for (int index = 1; index < STAGES; index++) begin
          stage_q[index] <= stage_q[index-1];
        end
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage_q[0] <= data_in;
      for (int index = 1; index < STAGES; index++) begin
        stage_q[index] <= stage_q[index-1];
      end
    end
  end

  assign data_out = stage_q[STAGES-1];

endmodule
