// ============================================================================
// oxi_window.sv
// Search window, staging strip and row-pair register
// ============================================================================

module oxi_window #(
  parameter int LANES = 32
) (
  input  logic                        clk,
  input  logic                        scan_en,

  // Staging strip
  input  logic                        strip_write,
  input  logic [4:0]                  strip_row,
  input  logic                        replicate_low,
  input  logic                        replicate_high,
  input  logic [63:0]                 green_data,

  // Window steps
  input  logic                        rotate_up,
  input  logic                        rotate_down,
  input  logic                        shift,

  // Row pair
  input  logic                        pair_load,
  input  logic [1:0]                  pair_select,
  output logic [(LANES+7)*8-1:0]      pair_upper,
  output logic [(LANES+7)*8-1:0]      pair_lower
);

  // Columns are counted from x0-16 (x0-8 at 16 lanes); those left of the
  // first lane's are never read, so they are not stored.
  localparam int WIDTH  = (LANES == 16) ? 24 : 40;
  localparam int FIRST  = (LANES == 16) ? 0 : 16 - LANES / 2;
  localparam int STORED = WIDTH - FIRST;
  localparam int PAIR   = LANES + 7;

  logic [63:0]          strip_word;
  logic [63:0]          strip      [24];
  logic [STORED*8-1:0]  window_row [24];
  logic                 step;
  logic [1:0]           pair_clk;

  // --------------------------------------------------------------------------
  // Staging strip
  // --------------------------------------------------------------------------

  // Edge words repeat their outer pixel
  always_comb begin
    if (replicate_low) begin
      strip_word = {8{green_data[7:0]}};
    end else if (replicate_high) begin
      strip_word = {8{green_data[63:56]}};
    end else begin
      strip_word = green_data;
    end
  end

  for (genvar p = 0; p < 24; p++) begin : g_strip
    logic        strip_clk;
    logic [63:0] word;

    oxi_clock_gate u_gate (
      .clk       (clk),
      .enable    (strip_write && strip_row == 5'(p)),
      .scan_en   (scan_en),
      .gated_clk (strip_clk)
    );

    always_ff @(posedge strip_clk) begin
      word <= strip_word;
    end

    assign strip[p] = word;
  end

  // --------------------------------------------------------------------------
  // Window rows
  // --------------------------------------------------------------------------

  assign step = rotate_up || rotate_down || shift;

  for (genvar p = 0; p < 24; p++) begin : g_row
    logic                row_clk;
    logic [STORED*8-1:0] pixels;

    oxi_clock_gate u_gate (
      .clk       (clk),
      .enable    (step),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    // A block boundary moves every row eight columns left and takes the strip
    always_ff @(posedge row_clk) begin
      if (shift) begin
        pixels <= {strip[p], pixels[STORED*8-1:64]};
      end else if (rotate_up) begin
        pixels <= window_row[(p+1)%24];
      end else begin
        pixels <= window_row[(p+23)%24];
      end
    end

    assign window_row[p] = pixels;
  end

  // --------------------------------------------------------------------------
  // Row-pair register
  // --------------------------------------------------------------------------

  for (genvar half = 0; half < 2; half++) begin : g_pair_gate
    oxi_clock_gate u_gate (
      .clk       (clk),
      .enable    (pair_load),
      .scan_en   (scan_en),
      .gated_clk (pair_clk[half])
    );
  end

  // Pair k of the top eight rows holds rows 2k and 2k+1
  always_ff @(posedge pair_clk[0]) begin
    pair_upper <= window_row[2*pair_select][PAIR*8-1:0];
  end

  always_ff @(posedge pair_clk[1]) begin
    pair_lower <= window_row[2*pair_select+1][PAIR*8-1:0];
  end

endmodule
