// ============================================================================
// oxi_calibration.sv
// Calibration table in four parity banks
// ============================================================================

module oxi_calibration (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [3:0] row,
  input  logic [3:0] column,
  output logic [6:0] code_00,
  output logic [6:0] code_10,
  output logic [6:0] code_01,
  output logic [6:0] code_11,

  input  logic       write,
  input  logic [7:0] write_index,
  input  logic [6:0] write_code,
  input  logic [7:0] read_index,
  output logic [6:0] read_code
);

  // --------------------------------------------------------------------------
  // Table, one clock gate per entry
  // --------------------------------------------------------------------------

  logic [6:0] codes [256];

  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    logic entry_clock;

    oxi_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & (write_index == 8'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [6:0] entry_q;

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= 7'd0;
      end else begin
        entry_q <= write_code;
      end
    end

    assign codes[entry] = entry_q;
  end

  assign read_code = codes[read_index];

  // --------------------------------------------------------------------------
  // Neighbour read
  // --------------------------------------------------------------------------
  //
  // Entry (i, j) sits in bank (i mod 2, j mod 2). Cells i and i+1 differ in
  // parity, so the four neighbours come from four banks in one cycle. The
  // even bank's row is (i+1)/2, which overflows for i = 15. That bank is
  // then unused, because cell 15 is its own upper neighbour and both come
  // from the odd bank.

  logic [2:0] even_row;
  logic [2:0] odd_row;
  logic [2:0] even_column;
  logic [2:0] odd_column;
  logic [6:0] bank [2][2];
  logic       low_row_odd;
  logic       high_row_odd;
  logic       low_column_odd;
  logic       high_column_odd;

  assign odd_row     = row[3:1];
  assign even_row    = row[3:1] + {2'b00, row[0]};
  assign odd_column  = column[3:1];
  assign even_column = column[3:1] + {2'b00, column[0]};

  assign bank[0][0] = codes[{even_row, 1'b0, even_column, 1'b0}];
  assign bank[0][1] = codes[{even_row, 1'b0, odd_column,  1'b1}];
  assign bank[1][0] = codes[{odd_row,  1'b1, even_column, 1'b0}];
  assign bank[1][1] = codes[{odd_row,  1'b1, odd_column,  1'b1}];

  assign low_row_odd     = row[0];
  assign high_row_odd    = (row == 4'd15) | ~row[0];
  assign low_column_odd  = column[0];
  assign high_column_odd = (column == 4'd15) | ~column[0];

  always_ff @(posedge clk) begin
    code_00 <= bank[low_row_odd][low_column_odd];
    code_10 <= bank[high_row_odd][low_column_odd];
    code_01 <= bank[low_row_odd][high_column_odd];
    code_11 <= bank[high_row_odd][high_column_odd];
  end

endmodule
