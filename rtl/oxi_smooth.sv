// ============================================================================
// oxi_smooth.sv
// Five-by-five binomial smoother on the line store
// ============================================================================

module oxi_smooth (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       pixel_valid,
  input  logic [7:0] pixel,
  input  logic       pixel_first_column,
  input  logic       pixel_first_row,
  input  logic       pixel_last_row,

  output logic [7:0] smoothed
);

  localparam int LINE_CYCLES   = 1646;
  localparam int LINE_BEATS    = 960;
  localparam int TAIL_ROWS_END = 3 * LINE_CYCLES;

  // --------------------------------------------------------------------------
  // Input register of the crossing
  // --------------------------------------------------------------------------

  logic       valid_0;
  logic       first_column_0;
  logic       first_row_0;
  logic       last_row_0;
  logic [7:0] pixel_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0        <= 1'b0;
      first_column_0 <= 1'b0;
      first_row_0    <= 1'b0;
      last_row_0     <= 1'b0;
    end else begin
      valid_0        <= pixel_valid;
      first_column_0 <= pixel_first_column;
      first_row_0    <= pixel_first_row;
      last_row_0     <= pixel_last_row;
    end
  end

  always_ff @(posedge clk) begin
    pixel_0 <= pixel;
  end

  // --------------------------------------------------------------------------
  // Rows below the field
  // --------------------------------------------------------------------------
  //
  // Output rows 538 and 539 need two more passes after ratio row 539, one
  // and two line periods later. They repeat the last stored row, so no new
  // ratio row is needed while the next field's input timer runs.

  logic [12:0] tail_q;
  logic        tail_active_q;
  logic        tail_valid;
  logic        tail_first;
  logic        tail_start;

  assign tail_start = valid_0 & first_column_0 & last_row_0;
  assign tail_valid = tail_active_q
                    & (((tail_q >= 13'(LINE_CYCLES)) & (tail_q < 13'(LINE_CYCLES + LINE_BEATS)))
                    | ((tail_q >= 13'(2 * LINE_CYCLES)) & (tail_q < 13'(2 * LINE_CYCLES + LINE_BEATS))));
  assign tail_first = tail_active_q & ((tail_q == 13'(LINE_CYCLES)) | (tail_q == 13'(2 * LINE_CYCLES)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_active_q <= 1'b0;
      tail_q        <= 13'd0;
    end else if (tail_start) begin
      tail_active_q <= 1'b1;
      tail_q        <= 13'd1;
    end else if (tail_active_q) begin
      tail_q <= tail_q + 13'd1;
      if (tail_q == 13'(TAIL_ROWS_END)) begin
        tail_active_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line store access
  // --------------------------------------------------------------------------
  //
  // Word x holds ratio rows y-1 to y-4 in bytes 0 to 3. It is read two cycles
  // before it is written back, because the macro does not define a read and
  // a write of one address in the same cycle.

  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic       repeat_1;
  logic       repeat_2;
  logic       repeat_3;
  logic       first_row_1;
  logic       first_row_2;
  logic       first_row_3;
  logic       first_column_1;
  logic       first_column_2;
  logic       first_column_3;
  logic [7:0] pixel_1;
  logic [7:0] pixel_2;
  logic [7:0] pixel_3;
  logic [9:0] column_q;
  logic [9:0] column;
  logic [9:0] read_address_q;
  logic [9:0] address_2;
  logic [9:0] address_3;
  logic       valid_in;

  assign valid_in = valid_0 | tail_valid;
  assign column   = (first_column_0 | tail_first) ? 10'd0 : column_q + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q       <= 10'd0;
      valid_1        <= 1'b0;
      valid_2        <= 1'b0;
      valid_3        <= 1'b0;
      first_column_1 <= 1'b0;
      first_column_2 <= 1'b0;
      first_column_3 <= 1'b0;
    end else begin
      if (valid_in) begin
        column_q <= column;
      end
      valid_1        <= valid_in;
      valid_2        <= valid_1;
      valid_3        <= valid_2;
      first_column_1 <= valid_in & (first_column_0 | tail_first);
      first_column_2 <= first_column_1;
      first_column_3 <= first_column_2;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= column;
    address_2      <= read_address_q;
    address_3      <= address_2;
    repeat_1       <= tail_valid;
    repeat_2       <= repeat_1;
    repeat_3       <= repeat_2;
    first_row_1    <= first_row_0 & ~tail_valid;
    first_row_2    <= first_row_1;
    first_row_3    <= first_row_2;
    pixel_1        <= pixel_0;
    pixel_2        <= pixel_1;
    pixel_3        <= pixel_2;
  end

  logic [31:0] read_data;
  logic [31:0] stored_q;
  logic [31:0] write_data;
  logic [7:0]  newest;
  logic        capture_clock;

  oxi_sram_2p u_line_store (
    .clk           (clk),
    .read_enable   (valid_1),
    .read_address  (read_address_q),
    .read_data     (read_data),
    .write_enable  (valid_3),
    .write_address (address_3),
    .write_data    (write_data)
  );

  oxi_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (valid_2),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    stored_q <= read_data;
  end

  // Row 0 fills every byte, which replicates it above the field. A repeated
  // row takes the newest stored row, which replicates row 539 below it.
  assign newest     = repeat_3 ? stored_q[7:0] : pixel_3;
  assign write_data = first_row_3 ? {4{newest}} : {stored_q[23:0], newest};

  // --------------------------------------------------------------------------
  // Vertical filter
  // --------------------------------------------------------------------------

  logic        valid_4;
  logic        first_column_4;
  logic [8:0]  outer_4;
  logic [8:0]  inner_4;
  logic [7:0]  centre_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4        <= 1'b0;
      first_column_4 <= 1'b0;
    end else begin
      valid_4        <= valid_3;
      first_column_4 <= first_column_3;
    end
  end

  always_ff @(posedge clk) begin
    outer_4  <= {1'b0, stored_q[31:24]} + {1'b0, newest};
    inner_4  <= {1'b0, stored_q[23:16]} + {1'b0, stored_q[7:0]};
    centre_4 <= stored_q[15:8];
  end

  logic [11:0] vertical_sum;
  logic [11:0] vertical_q;
  logic        first_column_5;

  assign vertical_sum = {3'd0, outer_4} + {1'b0, inner_4, 2'b00} + {2'b00, centre_4, 2'b00} + {3'd0, centre_4, 1'b0};

  // The column sum holds after the last column, which replicates column 959
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_column_5 <= 1'b0;
    end else begin
      first_column_5 <= valid_4 & first_column_4;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_4) begin
      vertical_q <= vertical_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Horizontal filter
  // --------------------------------------------------------------------------

  logic [11:0] left_1_q;
  logic [11:0] left_2_q;
  logic [11:0] left_3_q;
  logic [11:0] left_4_q;

  // Column 0 fills the whole window, which replicates it left of the field
  always_ff @(posedge clk) begin
    left_1_q <= vertical_q;
    left_2_q <= first_column_5 ? vertical_q : left_1_q;
    left_3_q <= first_column_5 ? vertical_q : left_2_q;
    left_4_q <= first_column_5 ? vertical_q : left_3_q;
  end

  logic [12:0] outer_6;
  logic [12:0] inner_6;
  logic [11:0] centre_6;

  always_ff @(posedge clk) begin
    outer_6  <= {1'b0, left_4_q} + {1'b0, vertical_q};
    inner_6  <= {1'b0, left_3_q} + {1'b0, left_1_q};
    centre_6 <= left_2_q;
  end

  logic [15:0] horizontal_sum;

  assign horizontal_sum = {3'd0, outer_6} + {1'b0, inner_6, 2'b00} + {2'b00, centre_6, 2'b00} + {3'd0, centre_6, 1'b0} + 16'd128;

  always_ff @(posedge clk) begin
    smoothed <= horizontal_sum[15:8];
  end

endmodule
