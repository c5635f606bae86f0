// ============================================================================
// oxi_ratio.sv
// Displaced fetch, table indices and bilinear interpolation
// ============================================================================

module oxi_ratio (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        row_start,
  input  logic [9:0]  row,
  input  logic [4:0]  row_slot,

  output logic        nb_read,
  output logic        nb_vector,
  output logic [4:0]  nb_slot,
  output logic [6:0]  nb_word,
  input  logic [63:0] nb_data,

  output logic        wl_read,
  output logic [4:0]  wl_slot,
  output logic [6:0]  wl_word,
  input  logic [63:0] green_data,
  input  logic [63:0] ratio_data,

  output logic [3:0]  cal_row,
  output logic [3:0]  cal_column,
  input  logic [6:0]  cal_code_00,
  input  logic [6:0]  cal_code_10,
  input  logic [6:0]  cal_code_01,
  input  logic [6:0]  cal_code_11,

  output logic        pixel_valid,
  output logic [7:0]  pixel,
  output logic        pixel_first_column,
  output logic        pixel_first_row,
  output logic        pixel_last_row
);

  localparam int LAST_ROW     = 539;
  localparam int LAST_WORD    = 119;
  localparam int LAST_BLOCK   = 119;
  localparam int LAST_FRAME   = 121;
  localparam int VECTOR_WORDS = 24;

  // --------------------------------------------------------------------------
  // Frame sequencing
  // --------------------------------------------------------------------------
  //
  // Frame f, phase 2 reads the vector word of block f. Frame f+1, phases 1
  // and 2 read the narrowband word and the two displaced white-light words
  // of block f, which return five cycles later. Frame f+2 sends its pixels.

  logic       start_q;
  logic [9:0] row_start_q;
  logic [4:0] row_slot_start_q;
  logic       active_q;
  logic [2:0] phase_q;
  logic [6:0] frame_q;
  logic [9:0] row_q;
  logic [4:0] row_slot_q;
  logic [4:0] group_q;
  logic [2:0] field_q;

  // Input register of the crossing from the ingress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= row_start;
    end
  end

  always_ff @(posedge clk) begin
    row_start_q      <= row;
    row_slot_start_q <= row_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q   <= 1'b0;
      phase_q    <= 3'd0;
      frame_q    <= 7'd0;
      row_q      <= 10'd0;
      row_slot_q <= 5'd0;
      group_q    <= 5'd0;
      field_q    <= 3'd0;
    end else if (start_q) begin
      active_q   <= 1'b1;
      phase_q    <= 3'd0;
      frame_q    <= 7'd0;
      row_q      <= row_start_q;
      row_slot_q <= row_slot_start_q;
      group_q    <= 5'd0;
      field_q    <= 3'd0;
    end else if (active_q) begin
      phase_q <= phase_q + 3'd1;
      if (phase_q == 3'd7) begin
        frame_q <= frame_q + 7'd1;
        if (frame_q == 7'(LAST_FRAME)) begin
          active_q <= 1'b0;
        end
        if (field_q == 3'd4) begin
          field_q <= 3'd0;
          group_q <= group_q + 5'd1;
        end else begin
          field_q <= field_q + 3'd1;
        end
      end
    end
  end

  logic fetch_frame;
  logic vector_frame;
  logic pixel_frame;

  assign fetch_frame  = active_q & (frame_q != 7'd0) & (frame_q <= 7'(LAST_BLOCK + 1));
  assign vector_frame = active_q & (frame_q <= 7'(LAST_BLOCK));
  assign pixel_frame  = active_q & (frame_q >= 7'd2);

  // --------------------------------------------------------------------------
  // Vector of the block
  // --------------------------------------------------------------------------

  logic [54:0]       vector_word_q;
  logic [10:0]       vector_field;
  logic signed [5:0] dx_q;
  logic signed [4:0] dy_q;
  logic              vector_end_clock;

  oxi_clock_gate u_vector_end_gate (
    .clk       (clk),
    .enable    (vector_frame & (phase_q == 3'd6)),
    .scan_en   (scan_en),
    .gated_clk (vector_end_clock)
  );

  always_ff @(posedge vector_end_clock) begin
    vector_word_q <= nb_data[54:0];
  end

  always_comb begin
    case (field_q)
      3'd0:    vector_field = vector_word_q[10:0];
      3'd1:    vector_field = vector_word_q[21:11];
      3'd2:    vector_field = vector_word_q[32:22];
      3'd3:    vector_field = vector_word_q[43:33];
      default: vector_field = vector_word_q[54:44];
    endcase
  end

  always_ff @(posedge clk) begin
    if (vector_frame & (phase_q == 3'd7)) begin
      dx_q <= vector_field[10:5];
      dy_q <= vector_field[4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Band requests
  // --------------------------------------------------------------------------

  logic signed [10:0] displaced_row;
  logic [9:0]         clamped_row;
  logic signed [7:0]  word_base;
  logic signed [7:0]  word_next;
  logic [6:0]         word_a;
  logic [6:0]         word_b;
  logic [6:0]         fetch_block;

  assign fetch_block   = frame_q - 7'd1;
  assign displaced_row = $signed({1'b0, row_q}) + 11'(dy_q);
  assign word_base     = $signed({1'b0, fetch_block}) + 8'(dx_q >>> 3);
  assign word_next     = word_base + 8'sd1;

  // Edge replication: rows and words beyond the field read the edge
  always_comb begin
    if (displaced_row < 11'sd0) begin
      clamped_row = 10'd0;
    end else if (displaced_row > 11'sd539) begin
      clamped_row = 10'(LAST_ROW);
    end else begin
      clamped_row = displaced_row[9:0];
    end
  end

  always_comb begin
    if (word_base < 8'sd0) begin
      word_a = 7'd0;
    end else if (word_base > 8'sd119) begin
      word_a = 7'(LAST_WORD);
    end else begin
      word_a = word_base[6:0];
    end
    if (word_next < 8'sd0) begin
      word_b = 7'd0;
    end else if (word_next > 8'sd119) begin
      word_b = 7'(LAST_WORD);
    end else begin
      word_b = word_next[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_read <= 1'b0;
      wl_read <= 1'b0;
    end else begin
      nb_read <= ((phase_q == 3'd0) & fetch_frame) | ((phase_q == 3'd1) & vector_frame);
      wl_read <= ((phase_q == 3'd0) | (phase_q == 3'd1)) & fetch_frame;
    end
  end

  always_ff @(posedge clk) begin
    nb_vector <= (phase_q == 3'd1);
    nb_slot   <= row_slot_q;
    nb_word   <= (phase_q == 3'd1) ? 7'(group_q) + (row_q[3] ? 7'(VECTOR_WORDS) : 7'd0) : fetch_block;
    wl_slot   <= clamped_row[4:0];
    wl_word   <= (phase_q == 3'd1) ? word_b : word_a;
  end

  // --------------------------------------------------------------------------
  // Returning words
  // --------------------------------------------------------------------------

  logic [63:0] nb_word_q;
  logic [63:0] green_a_q;
  logic [63:0] ratio_a_q;
  logic [63:0] green_b_q;
  logic [63:0] ratio_b_q;
  logic        first_word_clock;
  logic        second_word_clock;

  oxi_clock_gate u_first_word_gate (
    .clk       (clk),
    .enable    (fetch_frame & (phase_q == 3'd5)),
    .scan_en   (scan_en),
    .gated_clk (first_word_clock)
  );

  oxi_clock_gate u_second_word_gate (
    .clk       (clk),
    .enable    (fetch_frame & (phase_q == 3'd6)),
    .scan_en   (scan_en),
    .gated_clk (second_word_clock)
  );

  always_ff @(posedge first_word_clock) begin
    nb_word_q <= nb_data;
    green_a_q <= green_data;
    ratio_a_q <= ratio_data;
  end

  always_ff @(posedge second_word_clock) begin
    green_b_q <= green_data;
    ratio_b_q <= ratio_data;
  end

  // --------------------------------------------------------------------------
  // Block register
  // --------------------------------------------------------------------------

  logic [63:0]       block_nb_q;
  logic [63:0]       block_green_a_q;
  logic [63:0]       block_green_b_q;
  logic [63:0]       block_ratio_a_q;
  logic [63:0]       block_ratio_b_q;
  logic signed [5:0] block_dx_q;
  logic [6:0]        block_index_q;
  logic              block_clock;

  oxi_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (fetch_frame & (phase_q == 3'd7)),
    .scan_en   (scan_en),
    .gated_clk (block_clock)
  );

  always_ff @(posedge block_clock) begin
    block_nb_q      <= nb_word_q;
    block_green_a_q <= green_a_q;
    block_green_b_q <= green_b_q;
    block_ratio_a_q <= ratio_a_q;
    block_ratio_b_q <= ratio_b_q;
    block_dx_q      <= dx_q;
    block_index_q   <= fetch_block;
  end

  // --------------------------------------------------------------------------
  // Pixel select
  // --------------------------------------------------------------------------

  logic [9:0]         column;
  logic signed [11:0] displaced_column;
  logic [3:0]         position;
  logic [2:0]         byte_index;
  logic [63:0]        green_word;
  logic [63:0]        ratio_word;

  assign column           = {block_index_q, phase_q};
  assign displaced_column = $signed({2'b00, column}) + 12'(block_dx_q);
  assign position         = {1'b0, block_dx_q[2:0]} + {1'b0, phase_q};
  assign green_word       = position[3] ? block_green_b_q : block_green_a_q;
  assign ratio_word       = position[3] ? block_ratio_b_q : block_ratio_a_q;

  always_comb begin
    if (displaced_column < 12'sd0) begin
      byte_index = 3'd0;
    end else if (displaced_column > 12'sd959) begin
      byte_index = 3'd7;
    end else begin
      byte_index = position[2:0];
    end
  end

  logic [7:0] nb_1;
  logic [7:0] green_1;
  logic [7:0] ratio_1;
  logic [3:0] tag_1;

  always_ff @(posedge clk) begin
    nb_1    <= block_nb_q[8*phase_q +: 8];
    green_1 <= green_word[8*byte_index +: 8];
    ratio_1 <= ratio_word[8*byte_index +: 8];
  end

  // Tags: valid, first column, first row, last row
  logic [3:0] tag_2;
  logic [3:0] tag_3;
  logic [3:0] tag_4;
  logic [3:0] tag_5;
  logic [3:0] tag_6;
  logic [3:0] tag_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_1 <= 4'd0;
      tag_2 <= 4'd0;
      tag_3 <= 4'd0;
      tag_4 <= 4'd0;
      tag_5 <= 4'd0;
      tag_6 <= 4'd0;
      tag_7 <= 4'd0;
    end else begin
      tag_1 <= {pixel_frame,
                pixel_frame & (column == 10'd0),
                row_q == 10'd0,
                row_q == 10'(LAST_ROW)};
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      tag_4 <= tag_3;
      tag_5 <= tag_4;
      tag_6 <= tag_5;
      tag_7 <= tag_6;
    end
  end

  // --------------------------------------------------------------------------
  // Table indices
  // --------------------------------------------------------------------------

  logic signed [9:0] index_a;
  logic [7:0]        a_2;
  logic [7:0]        b_2;

  assign index_a = $signed({2'b00, nb_1}) - $signed({2'b00, green_1}) + 10'sd128;

  always_ff @(posedge clk) begin
    if (index_a < 10'sd0) begin
      a_2 <= 8'd0;
    end else if (index_a > 10'sd255) begin
      a_2 <= 8'd255;
    end else begin
      a_2 <= index_a[7:0];
    end
    b_2 <= ratio_1 ^ 8'h80;
  end

  assign cal_row    = a_2[7:4];
  assign cal_column = b_2[7:4];

  logic [3:0] weight_a_3;
  logic [4:0] weight_a_rest_3;
  logic [3:0] weight_b_3;
  logic [4:0] weight_b_rest_3;

  always_ff @(posedge clk) begin
    weight_a_3      <= a_2[3:0];
    weight_a_rest_3 <= 5'd16 - {1'b0, a_2[3:0]};
    weight_b_3      <= b_2[3:0];
    weight_b_rest_3 <= 5'd16 - {1'b0, b_2[3:0]};
  end

  // --------------------------------------------------------------------------
  // Bilinear interpolation
  // --------------------------------------------------------------------------

  logic [7:0]  code_00;
  logic [7:0]  code_10;
  logic [7:0]  code_01;
  logic [7:0]  code_11;
  logic [12:0] product_00_4;
  logic [12:0] product_10_4;
  logic [12:0] product_01_4;
  logic [12:0] product_11_4;
  logic [3:0]  weight_b_4;
  logic [4:0]  weight_b_rest_4;

  // Codes widen by bit replication, so 127 becomes 255
  assign code_00 = {cal_code_00, cal_code_00[6]};
  assign code_10 = {cal_code_10, cal_code_10[6]};
  assign code_01 = {cal_code_01, cal_code_01[6]};
  assign code_11 = {cal_code_11, cal_code_11[6]};

  // Along a, each weight on its own product
  always_ff @(posedge clk) begin
    product_00_4    <= 13'(code_00) * 13'(weight_a_rest_3);
    product_10_4    <= 13'(code_10) * 13'(weight_a_3);
    product_01_4    <= 13'(code_01) * 13'(weight_a_rest_3);
    product_11_4    <= 13'(code_11) * 13'(weight_a_3);
    weight_b_4      <= weight_b_3;
    weight_b_rest_4 <= weight_b_rest_3;
  end

  logic [11:0] along_0_5;
  logic [11:0] along_1_5;
  logic [3:0]  weight_b_5;
  logic [4:0]  weight_b_rest_5;
  logic [12:0] along_0_sum;
  logic [12:0] along_1_sum;

  assign along_0_sum = product_00_4 + product_10_4;
  assign along_1_sum = product_01_4 + product_11_4;

  always_ff @(posedge clk) begin
    along_0_5       <= along_0_sum[11:0];
    along_1_5       <= along_1_sum[11:0];
    weight_b_5      <= weight_b_4;
    weight_b_rest_5 <= weight_b_rest_4;
  end

  // Along b, as partial products of the low two and high weight bits
  logic [13:0] product_0_low_6;
  logic [14:0] product_0_high_6;
  logic [13:0] product_1_low_6;
  logic [13:0] product_1_high_6;

  always_ff @(posedge clk) begin
    product_0_low_6  <= 14'(along_0_5) * 14'(weight_b_rest_5[1:0]);
    product_0_high_6 <= 15'(along_0_5) * 15'(weight_b_rest_5[4:2]);
    product_1_low_6  <= 14'(along_1_5) * 14'(weight_b_5[1:0]);
    product_1_high_6 <= 14'(along_1_5) * 14'(weight_b_5[3:2]);
  end

  // Sum and round half up
  logic [16:0] total;
  logic [7:0]  pixel_7;

  assign total = 17'(product_0_low_6) + {product_0_high_6, 2'b00}
               + 17'(product_1_low_6) + {1'b0, product_1_high_6, 2'b00} + 17'd128;

  always_ff @(posedge clk) begin
    pixel_7 <= total[15:8];
  end

  assign pixel_valid        = tag_7[3];
  assign pixel_first_column = tag_7[2];
  assign pixel_first_row    = tag_7[1];
  assign pixel_last_row     = tag_7[0];
  assign pixel              = pixel_7;

endmodule
