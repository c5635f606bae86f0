// ============================================================================
// oxi_block.sv
// Current and staged narrowband block, row-pair register
// ============================================================================

module oxi_block (
  input  logic         clk,
  input  logic         scan_en,

  // Staging block
  input  logic         staging_write,
  input  logic [2:0]   staging_row,
  input  logic [63:0]  nb_data,

  // Current block and row pair
  input  logic         advance,
  input  logic         pair_load,
  input  logic [1:0]   pair_select,
  output logic [127:0] block_pair
);

  logic [63:0] staging [8];
  logic [63:0] current [8];
  logic        current_clk;
  logic        pair_clk;

  // --------------------------------------------------------------------------
  // Staging block
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < 8; r++) begin : g_staging
    logic        staging_clk;
    logic [63:0] word;

    oxi_clock_gate u_gate (
      .clk       (clk),
      .enable    (staging_write && staging_row == 3'(r)),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      word <= nb_data;
    end

    assign staging[r] = word;
  end

  // --------------------------------------------------------------------------
  // Current block
  // --------------------------------------------------------------------------

  oxi_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= staging;
  end

  // --------------------------------------------------------------------------
  // Row-pair register
  // --------------------------------------------------------------------------

  oxi_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pair_load),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    block_pair <= {current[2*pair_select+1], current[2*pair_select]};
  end

endmodule
