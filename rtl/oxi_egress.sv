// ============================================================================
// oxi_egress.sv
// Output timer and overlay stream
// ============================================================================

module oxi_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        field_parity,
  input  logic        kill_current,
  input  logic        kill_previous,

  output logic [1:0]  alpha_bank,
  output logic [6:0]  alpha_column,
  output logic        kill_row,
  input  logic [23:0] colour,
  input  logic        alpha,

  output logic        m_ov_tvalid,
  output logic        m_ov_tuser,
  output logic        m_ov_tlast,
  output logic [31:0] m_ov_tdata
);

  localparam int LINE_CYCLES = 1646;
  localparam int LINE_BEATS  = 960;
  localparam int LAST_ROW    = 539;

  // --------------------------------------------------------------------------
  // Input registers of the crossing
  // --------------------------------------------------------------------------

  logic start_q;
  logic parity_q;
  logic kill_current_q;
  logic kill_previous_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q         <= 1'b0;
      parity_q        <= 1'b0;
      kill_current_q  <= 1'b0;
      kill_previous_q <= 1'b0;
    end else begin
      start_q         <= start;
      parity_q        <= field_parity;
      kill_current_q  <= kill_current;
      kill_previous_q <= kill_previous;
    end
  end

  // --------------------------------------------------------------------------
  // Output timer
  // --------------------------------------------------------------------------
  //
  // The timer reads (y, x) three cycles before overlay beat (x, y) is in the
  // output register. The row's kill flag is taken as the timer enters the
  // row, from the error flag of the timer's own field: once the next field
  // has started, that is the previous field's flag.

  logic        active_q;
  logic [10:0] column_q;
  logic [9:0]  row_q;
  logic [1:0]  bank_q;
  logic        own_parity_q;
  logic        kill_row_q;
  logic        row_end;
  logic        own_kill;

  assign row_end  = (column_q == 11'(LINE_CYCLES - 1));
  assign own_kill = (own_parity_q == parity_q) ? kill_current_q : kill_previous_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q     <= 1'b0;
      column_q     <= 11'd0;
      row_q        <= 10'd0;
      bank_q       <= 2'd0;
      own_parity_q <= 1'b0;
      kill_row_q   <= 1'b0;
    end else if (start_q) begin
      active_q     <= 1'b1;
      column_q     <= 11'd0;
      row_q        <= 10'd0;
      bank_q       <= 2'd0;
      own_parity_q <= parity_q;
      kill_row_q   <= kill_current_q;
    end else if (active_q) begin
      if (row_end) begin
        column_q   <= 11'd0;
        row_q      <= row_q + 10'd1;
        kill_row_q <= own_kill;
        if (row_q[2:0] == 3'd7) begin
          bank_q <= (bank_q == 2'd2) ? 2'd0 : bank_q + 2'd1;
        end
        if (row_q == 10'(LAST_ROW)) begin
          active_q <= 1'b0;
        end
      end else begin
        column_q <= column_q + 11'd1;
      end
    end
  end

  assign alpha_bank   = bank_q;
  assign alpha_column = column_q[9:3];
  assign kill_row     = kill_row_q;

  // --------------------------------------------------------------------------
  // Beat framing
  // --------------------------------------------------------------------------

  logic beat;
  logic [2:0] framing_1;
  logic [2:0] framing_2;

  assign beat = active_q & (column_q < 11'(LINE_BEATS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_1 <= 3'd0;
      framing_2 <= 3'd0;
    end else begin
      framing_1 <= {beat,
                    beat & (column_q == 11'd0) & (row_q == 10'd0),
                    beat & (column_q == 11'(LINE_BEATS - 1))};
      framing_2 <= framing_1;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_ov_tvalid <= 1'b0;
      m_ov_tuser  <= 1'b0;
      m_ov_tlast  <= 1'b0;
      m_ov_tdata  <= 32'd0;
    end else begin
      m_ov_tvalid <= framing_2[2];
      m_ov_tuser  <= framing_2[1];
      m_ov_tlast  <= framing_2[0];
      m_ov_tdata  <= framing_2[2] ? {colour, {8{alpha}}} : 32'd0;
    end
  end

endmodule
