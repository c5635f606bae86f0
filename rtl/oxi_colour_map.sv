// ============================================================================
// oxi_colour_map.sv
// Colour table and block alpha flags
// ============================================================================

module oxi_colour_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  smoothed,
  input  logic [1:0]  alpha_bank,
  input  logic [6:0]  alpha_column,
  input  logic        kill_row,
  output logic [23:0] colour,
  output logic        alpha,

  input  logic        vector_valid,
  input  logic [6:0]  vector_block_x,
  input  logic [6:0]  vector_block_row,
  input  logic [13:0] vector_sad,
  input  logic [13:0] threshold,

  input  logic        write,
  input  logic [5:0]  write_index,
  input  logic [23:0] write_colour,
  input  logic [5:0]  read_index,
  output logic [23:0] read_colour
);

  localparam int BLOCKS = 120;

  // --------------------------------------------------------------------------
  // Colour table, one clock gate per entry
  // --------------------------------------------------------------------------

  logic [23:0] colours [64];

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic entry_clock;

    oxi_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & (write_index == 6'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [23:0] entry_q;

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= 24'd0;
      end else begin
        entry_q <= write_colour;
      end
    end

    assign colours[entry] = entry_q;
  end

  assign read_colour = colours[read_index];

  // --------------------------------------------------------------------------
  // Alpha flags of three block rows
  // --------------------------------------------------------------------------
  //
  // The threshold is applied when a block's search ends, so a new threshold
  // takes effect from the next block searched.

  logic        arrival_q;
  logic [6:0]  block_x_q;
  logic [1:0]  bank_q;
  logic        good_q;
  logic [BLOCKS-1:0] flags [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_q <= 1'b0;
    end else begin
      arrival_q <= vector_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_x_q <= vector_block_x;
    bank_q    <= 2'(vector_block_row % 7'd3);
    good_q    <= (vector_sad <= threshold);
  end

  for (genvar row_bank = 0; row_bank < 3; row_bank++) begin : g_flag_bank
    logic bank_clock;

    oxi_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrival_q & (bank_q == 2'(row_bank))),
      .scan_en   (scan_en),
      .gated_clk (bank_clock)
    );

    logic [BLOCKS-1:0] bank_flags_q;

    always_ff @(posedge bank_clock) begin
      for (int block = 0; block < BLOCKS; block++) begin
        if (block_x_q == 7'(block)) begin
          bank_flags_q[block] <= good_q;
        end
      end
    end

    assign flags[row_bank] = bank_flags_q;
  end

  // --------------------------------------------------------------------------
  // Output stages
  // --------------------------------------------------------------------------

  logic       flag_1;
  logic [7:0] smoothed_1;
  logic [127:0] row_flags;

  // Columns past the last block read as zero
  always_comb begin
    case (alpha_bank)
      2'd0:    row_flags = {8'd0, flags[0]};
      2'd1:    row_flags = {8'd0, flags[1]};
      default: row_flags = {8'd0, flags[2]};
    endcase
  end

  // Input register of the smoothed stream
  always_ff @(posedge clk) begin
    smoothed_1 <= smoothed;
    flag_1     <= row_flags[alpha_column];
  end

  always_ff @(posedge clk) begin
    colour <= colours[smoothed_1[7:2]];
    alpha  <= flag_1 & ~kill_row;
  end

endmodule
