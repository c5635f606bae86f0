// ============================================================================
// oxi_mbist_gather.sv
// Memory test result stage that keeps the lowest failure's address
// ============================================================================

module oxi_mbist_gather #(
  parameter int RESULTS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [RESULTS-1:0]    fail_in,
  input  logic [10*RESULTS-1:0] address_in,
  output logic [RESULTS-1:0]    fail_out,
  output logic [9:0]            address_out
);

  // Every memory runs the same cycle of the test, so when the first
  // failures arrive the lowest one's address is the one to record
  logic [9:0] lowest_address;

  always_comb begin
    lowest_address = 10'd0;
    for (int index = RESULTS - 1; index >= 0; index--) begin
      if (fail_in[index]) begin
        lowest_address = address_in[10*index +: 10];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_out <= '0;
    end else begin
      fail_out <= fail_in;
    end
  end

  always_ff @(posedge clk) begin
    address_out <= lowest_address;
  end

endmodule
