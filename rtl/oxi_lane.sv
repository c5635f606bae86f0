// ============================================================================
// oxi_lane.sv
// SAD lane for one column offset
// ============================================================================

module oxi_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         offset_start,
  input  logic [127:0] window_pair,
  input  logic [127:0] block_pair,
  output logic [13:0]  sad
);

  logic        lane_clk;
  logic [7:0]  magnitude [16];
  logic        negative  [16];
  logic [9:0]  group_sum [4];
  logic [9:0]  partial   [4];
  logic [13:0] base;

  oxi_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: absolute differences and sums of four
  // --------------------------------------------------------------------------

  // |w-b| is taken as the inverted difference plus its borrow, and the
  // borrows join the sums, so no difference needs an incrementer of its own.
  for (genvar i = 0; i < 16; i++) begin : g_difference
    logic [8:0] difference;

    assign difference   = {1'b0, window_pair[8*i +: 8]} - {1'b0, block_pair[8*i +: 8]};
    assign negative[i]  = difference[8];
    assign magnitude[i] = difference[7:0] ^ {8{difference[8]}};
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_sum[g] = 10'(magnitude[4*g]) + 10'(magnitude[4*g+1]) + 10'(magnitude[4*g+2]) + 10'(magnitude[4*g+3])
                        + 10'(negative[4*g]) + 10'(negative[4*g+1]) + 10'(negative[4*g+2]) + 10'(negative[4*g+3]);
  end

  always_ff @(posedge lane_clk) begin
    partial <= group_sum;
  end

  // --------------------------------------------------------------------------
  // Stage 2: rest of the tree and the accumulator
  // --------------------------------------------------------------------------

  // A candidate takes four row pairs, so the sum restarts on the first
  assign base = offset_start ? 14'd0 : sad;

  always_ff @(posedge lane_clk) begin
    sad <= base + 14'(partial[0]) + 14'(partial[1]) + 14'(partial[2]) + 14'(partial[3]);
  end

endmodule
