// ============================================================================
// oxi_band.sv
// Band SRAM group with its eight-cycle access frame
// ============================================================================

module oxi_band #(
  parameter int       SRAMS         = 4,
  parameter bit [7:0] LOADER_PHASES = 8'b0000_0000,
  parameter bit       VECTOR_STORE  = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  frame_phase_next,

  input  logic        write_request,
  input  logic [4:0]  write_slot,
  input  logic [6:0]  write_word,
  input  logic [63:0] write_data,

  input  logic        ratio_read,
  input  logic        ratio_vector,
  input  logic [4:0]  ratio_slot,
  input  logic [6:0]  ratio_word,
  output logic [63:0] ratio_data,

  input  logic        vector_valid,
  input  logic [6:0]  vector_block_x,
  input  logic [6:0]  vector_block_row,
  input  logic [10:0] vector_offset,

  output logic        loader_slot,
  input  logic        loader_read,
  input  logic [4:0]  loader_row_slot,
  input  logic [6:0]  loader_word,
  output logic        loader_valid,
  output logic [63:0] loader_data
);

  localparam int ROW_WORDS    = 120;
  localparam int VECTOR_BASE  = 960;
  localparam int VECTOR_WORDS = 24;
  localparam int SELECT_BITS  = (SRAMS > 1) ? $clog2(SRAMS) : 1;

  // --------------------------------------------------------------------------
  // Frame owners
  // --------------------------------------------------------------------------

  logic [2:0] phase_q;
  logic       writer_turn;
  logic       ratio_turn;
  logic       vector_turn;
  logic       loader_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 3'd0;
    end else begin
      phase_q <= frame_phase_next;
    end
  end

  assign writer_turn = (phase_q == 3'd0);
  assign ratio_turn  = (phase_q == 3'd1) | (phase_q == 3'd2);
  assign vector_turn = VECTOR_STORE & (phase_q == 3'd3);
  assign loader_turn = LOADER_PHASES[phase_q];
  assign loader_slot = loader_turn;

  // --------------------------------------------------------------------------
  // Vector store staging
  // --------------------------------------------------------------------------

  logic        vector_dirty_q;
  logic [54:0] vector_fields_q;
  logic [5:0]  vector_index_q;

  if (VECTOR_STORE) begin : g_vector
    logic        arrival_q;
    logic [6:0]  block_x_q;
    logic        block_parity_q;
    logic [10:0] offset_q;
    logic [14:0] scaled;
    logic [4:0]  group;
    logic [2:0]  field;
    logic        staging_clock;

    // Search results cross from the centre
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arrival_q <= 1'b0;
      end else begin
        arrival_q <= vector_valid;
      end
    end

    always_ff @(posedge clk) begin
      block_x_q      <= vector_block_x;
      block_parity_q <= vector_block_row[0];
      offset_q       <= vector_offset;
    end

    // Five vectors a word: x/5 as (205 x) >> 10, exact for x < 120
    assign scaled = 15'(block_x_q) * 15'd205;
    assign group  = scaled[14:10];
    assign field  = 3'(block_x_q - 7'(group) * 7'd5);

    oxi_clock_gate u_staging_gate (
      .clk       (clk),
      .enable    (arrival_q),
      .scan_en   (scan_en),
      .gated_clk (staging_clock)
    );

    // A word is rewritten whole after each of its vectors, so the first
    // vector of a word clears the others.
    always_ff @(posedge staging_clock) begin
      for (int slot_field = 0; slot_field < 5; slot_field++) begin
        if (field == 3'(slot_field)) begin
          vector_fields_q[11*slot_field +: 11] <= offset_q;
        end else if (field == 3'd0) begin
          vector_fields_q[11*slot_field +: 11] <= 11'd0;
        end
      end
      vector_index_q <= block_parity_q ? {1'b0, group} + 6'(VECTOR_WORDS) : {1'b0, group};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vector_dirty_q <= 1'b0;
      end else if (arrival_q) begin
        vector_dirty_q <= 1'b1;
      end else if (vector_turn) begin
        vector_dirty_q <= 1'b0;
      end
    end
  end else begin : g_no_vector
    assign vector_dirty_q  = 1'b0;
    assign vector_fields_q = 55'd0;
    assign vector_index_q  = 6'd0;
  end

  // --------------------------------------------------------------------------
  // Request selection
  // --------------------------------------------------------------------------

  logic                   request;
  logic                   request_write;
  logic                   request_vector;
  logic                   request_ratio;
  logic [4:0]             request_slot;
  logic [6:0]             request_word;
  logic [9:0]             request_address;
  logic [SELECT_BITS-1:0] request_sram;

  always_comb begin
    request        = 1'b0;
    request_write  = 1'b0;
    request_vector = 1'b0;
    request_ratio  = 1'b0;
    request_slot   = loader_row_slot;
    request_word   = loader_word;
    if (writer_turn) begin
      request       = write_request;
      request_write = 1'b1;
      request_slot  = write_slot;
      request_word  = write_word;
    end else if (ratio_turn) begin
      request        = ratio_read;
      request_ratio  = 1'b1;
      request_vector = ratio_vector;
      request_slot   = ratio_slot;
      request_word   = ratio_word;
    end else if (vector_turn) begin
      request        = vector_dirty_q;
      request_write  = 1'b1;
      request_vector = 1'b1;
      request_word   = {1'b0, vector_index_q};
    end else if (loader_turn) begin
      request        = loader_read;
    end
  end

  // Slot s is SRAM s/8, address (s mod 8) x 120 + word
  always_comb begin
    if (request_vector) begin
      request_sram    = '0;
      request_address = 10'(VECTOR_BASE) + {4'd0, request_word[5:0]};
    end else begin
      request_sram    = SELECT_BITS'(request_slot[4:3]);
      request_address = 10'(request_slot[2:0]) * 10'(ROW_WORDS) + {3'd0, request_word};
    end
  end

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  logic [63:0] write_data_q;
  logic        write_data_clock;

  oxi_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (request & request_write),
    .scan_en   (scan_en),
    .gated_clk (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data_q <= request_vector ? {9'd0, vector_fields_q} : write_data;
  end

  // --------------------------------------------------------------------------
  // Macros with pin registers and read capture
  // --------------------------------------------------------------------------

  logic                   read_a_q;
  logic                   ratio_a_q;
  logic [SELECT_BITS-1:0] sram_a_q;
  logic                   read_b_q;
  logic                   ratio_b_q;
  logic [SELECT_BITS-1:0] sram_b_q;
  logic                   read_c_q;
  logic                   ratio_c_q;
  logic [SELECT_BITS-1:0] sram_c_q;
  logic [63:0]            captures [SRAMS];

  // Read bookkeeping: a = address at the pins, b = macro output, c = capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_q  <= 1'b0;
      ratio_a_q <= 1'b0;
      read_b_q  <= 1'b0;
      ratio_b_q <= 1'b0;
      read_c_q  <= 1'b0;
      ratio_c_q <= 1'b0;
    end else begin
      read_a_q  <= request & ~request_write;
      ratio_a_q <= request & request_ratio;
      read_b_q  <= read_a_q;
      ratio_b_q <= ratio_a_q;
      read_c_q  <= read_b_q;
      ratio_c_q <= ratio_b_q;
    end
  end

  always_ff @(posedge clk) begin
    sram_a_q <= request_sram;
    sram_b_q <= sram_a_q;
    sram_c_q <= sram_b_q;
  end

  for (genvar index = 0; index < SRAMS; index++) begin : g_sram
    logic        enable_q;
    logic        write_q;
    logic [9:0]  address_q;
    logic [63:0] read_data;
    logic        capture_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= request & (request_sram == SELECT_BITS'(index));
      end
    end

    always_ff @(posedge clk) begin
      write_q   <= request_write;
      address_q <= request_address;
    end

    oxi_sram_1p u_sram (
      .clk        (clk),
      .enable     (enable_q),
      .write      (write_q),
      .address    (address_q),
      .write_data (write_data_q),
      .read_data  (read_data)
    );

    oxi_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_b_q & (sram_b_q == SELECT_BITS'(index))),
      .scan_en   (scan_en),
      .gated_clk (capture_clock)
    );

    logic [63:0] captured_q;

    always_ff @(posedge capture_clock) begin
      captured_q <= read_data;
    end

    assign captures[index] = captured_q;
  end

  // --------------------------------------------------------------------------
  // Read data to the owners
  // --------------------------------------------------------------------------

  logic [63:0] selected;

  always_comb begin
    selected = 64'd0;
    for (int index = 0; index < SRAMS; index++) begin
      if (sram_c_q == SELECT_BITS'(index)) begin
        selected = captures[index];
      end
    end
  end

  assign ratio_data   = selected;
  assign loader_valid = read_c_q & ~ratio_c_q;
  assign loader_data  = selected;

endmodule
