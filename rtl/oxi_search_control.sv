// ============================================================================
// oxi_search_control.sv
// Block and offset sequencing, window and block loaders
// ============================================================================

module oxi_search_control #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // Schedule
  input  logic        row_start,
  input  logic [6:0]  block_row,

  // Green band loader
  input  logic        green_slot,
  output logic        green_read,
  output logic [4:0]  green_row_slot,
  output logic [6:0]  green_word,
  input  logic        green_valid,

  // Narrowband band loader
  input  logic        nb_slot,
  output logic        nb_read,
  output logic [4:0]  nb_row_slot,
  output logic [6:0]  nb_word,
  input  logic        nb_valid,

  // Window
  output logic [4:0]  strip_row,
  output logic        replicate_low,
  output logic        replicate_high,
  output logic        window_rotate_up,
  output logic        window_rotate_down,
  output logic        window_shift,

  // Block
  output logic [2:0]  staging_row,
  output logic        block_advance,

  // Row pair, lanes and minimum select
  output logic        pair_load,
  output logic [1:0]  pair_select,
  output logic        lane_enable,
  output logic        offset_start,
  output logic        result_valid,
  output logic        result_first,
  output logic        result_last,
  output logic        result_odd,

  // Vectors
  input  logic        vector_valid,
  output logic [6:0]  vector_block_x,
  output logic [6:0]  vector_block_row
);

  localparam int LAST_ROW       = 539;
  localparam int LAST_BLOCK_ROW = 67;
  localparam int LAST_BLOCK     = 119;
  localparam int LAST_OFFSET    = 16;
  localparam int LAST_STRIP_ROW = 23;

  // The window spans words bx-REACH to bx+REACH of block bx
  localparam int                REACH       = (LANES == 16) ? 1 : 2;
  localparam logic signed [7:0] LAST_COLUMN = 8'sd119;

  // Block row
  logic              busy;
  logic              opening;
  logic              preloading;
  logic [6:0]        block_row_q;
  logic [1:0]        nb_slot_base;
  logic              row_accept;

  // Select sequencing
  logic              running;
  logic [6:0]        block_x;
  logic [4:0]        offset;
  logic [1:0]        phase;
  logic              offset_end;
  logic              block_end;
  logic              preload_shift;
  logic              first_launch;
  logic              next_launch;
  logic              launch;
  logic [6:0]        launch_column;
  logic              launch_loads;

  // Window loader
  logic signed [7:0] fill_column;
  logic signed [7:0] next_fill_column;
  logic              fill_rotated;
  logic              green_fill_start;
  logic              green_pending;
  logic [4:0]        green_request_row;
  logic [4:0]        green_return_row;
  logic              strip_full;
  logic [4:0]        green_next_row;
  logic              green_next_rotated;
  logic [4:0]        window_line;
  logic [9:0]        green_line;
  logic [4:0]        green_next_slot;

  // Block loader
  logic              nb_load_start;
  logic              nb_pending;
  logic [2:0]        nb_request_row;
  logic [2:0]        nb_return_row;
  logic              staging_full;
  logic [2:0]        nb_next_row;
  logic [2:0]        nb_clamped_row;

  // Lane and minimum-select timing
  logic [2:1]        running_delay;
  logic [2:1]        first_phase_delay;
  logic [3:1]        result_delay;
  logic [3:1]        first_offset_delay;
  logic [3:1]        last_offset_delay;
  logic [3:1]        odd_delay;
  logic [6:0]        vector_count;

  // --------------------------------------------------------------------------
  // Block row
  // --------------------------------------------------------------------------

  // A row start that meets a running search is ignored
  assign row_accept = row_start && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (row_accept) begin
      busy <= 1'b1;
    end else if (vector_valid && vector_count == 7'(LAST_BLOCK)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opening      <= 1'b0;
      block_row_q  <= '0;
      nb_slot_base <= '0;
    end else begin
      opening <= row_accept;
      if (row_accept) begin
        block_row_q  <= block_row;
        nb_slot_base <= 2'(block_row % 7'd3);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preloading <= 1'b0;
    end else if (row_accept) begin
      preloading <= 1'b1;
    end else if (first_launch) begin
      preloading <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Block and offset sequencing
  // --------------------------------------------------------------------------

  assign offset_end    = running && phase == 2'd3;
  assign block_end     = offset_end && offset == 5'(LAST_OFFSET);

  // The preload fills enter through the strip, one shift each
  assign preload_shift = preloading && strip_full && fill_column != 8'(REACH);
  assign first_launch  = preloading && strip_full && fill_column == 8'(REACH) && staging_full;
  assign next_launch   = block_end && block_x != 7'(LAST_BLOCK);
  assign launch        = first_launch || next_launch;
  assign launch_column = first_launch ? 7'd0 : block_x + 7'd1;
  assign launch_loads  = launch && launch_column != 7'(LAST_BLOCK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      block_x <= '0;
      offset  <= '0;
      phase   <= '0;
    end else if (launch) begin
      running <= 1'b1;
      block_x <= launch_column;
      offset  <= '0;
      phase   <= '0;
    end else if (running) begin
      phase <= phase + 2'd1;
      if (block_end) begin
        running <= 1'b0;
        offset  <= '0;
      end else if (offset_end) begin
        offset <= offset + 5'd1;
      end
    end
  end

  // Even blocks rotate up and odd blocks down, so each ends in the row order
  // in which the next one starts and the boundary is a plain shift
  assign window_rotate_up   = offset_end && offset != 5'(LAST_OFFSET) && !block_x[0];
  assign window_rotate_down = offset_end && offset != 5'(LAST_OFFSET) && block_x[0];
  assign window_shift       = preload_shift || launch;
  assign block_advance      = launch;
  assign pair_load          = running;
  assign pair_select        = phase;

  // --------------------------------------------------------------------------
  // Window loader
  // --------------------------------------------------------------------------

  // A fill during block bx stages word bx+REACH+1, ordered as the window
  // rows stand at that block's end
  assign green_fill_start = opening || preload_shift || launch_loads;
  assign next_fill_column = opening ? -8'(REACH) : fill_column + 8'sd1;

  assign green_next_row     = green_fill_start ? 5'd0 : green_request_row + 5'd1;
  assign green_next_rotated = green_fill_start ? launch_loads && !launch_column[0] : fill_rotated;

  // Physical row p holds window row p+16 (mod 24) at the end of an even block
  always_comb begin
    if (!green_next_rotated) begin
      window_line = green_next_row;
    end else if (green_next_row < 5'd8) begin
      window_line = green_next_row + 5'd16;
    end else begin
      window_line = green_next_row - 5'd8;
    end
  end

  // Row 8b-8+w, kept as 8b+w so that it stays unsigned
  assign green_line = {block_row_q, 3'b000} + 10'(window_line);

  always_comb begin
    if (green_line < 10'd8) begin
      green_next_slot = 5'd0;
    end else if (green_line > 10'(LAST_ROW + 8)) begin
      green_next_slot = 5'(LAST_ROW);
    end else begin
      green_next_slot = 5'(green_line - 10'd8);
    end
  end

  assign green_read = green_pending && green_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      green_pending     <= 1'b0;
      green_request_row <= '0;
    end else if (green_fill_start) begin
      green_pending     <= 1'b1;
      green_request_row <= '0;
    end else if (green_read) begin
      green_request_row <= green_next_row;
      if (green_request_row == 5'(LAST_STRIP_ROW)) begin
        green_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      green_row_slot <= '0;
    end else if (green_fill_start || green_read) begin
      green_row_slot <= green_next_slot;
    end
  end

  // Columns beyond the field read the edge word and repeat its outer pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_column    <= '0;
      fill_rotated   <= 1'b0;
      green_word     <= '0;
      replicate_low  <= 1'b0;
      replicate_high <= 1'b0;
    end else if (green_fill_start) begin
      fill_column    <= next_fill_column;
      fill_rotated   <= green_next_rotated;
      replicate_low  <= next_fill_column < 8'sd0;
      replicate_high <= next_fill_column > LAST_COLUMN;
      if (next_fill_column < 8'sd0) begin
        green_word <= '0;
      end else if (next_fill_column > LAST_COLUMN) begin
        green_word <= 7'(LAST_BLOCK);
      end else begin
        green_word <= 7'(next_fill_column);
      end
    end
  end

  // Read data returns in request order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      green_return_row <= '0;
      strip_full       <= 1'b0;
    end else begin
      if (green_valid) begin
        if (green_return_row == 5'(LAST_STRIP_ROW)) begin
          green_return_row <= '0;
        end else begin
          green_return_row <= green_return_row + 5'd1;
        end
      end
      if (window_shift) begin
        strip_full <= 1'b0;
      end else if (green_valid && green_return_row == 5'(LAST_STRIP_ROW)) begin
        strip_full <= 1'b1;
      end
    end
  end

  assign strip_row = green_return_row;

  // --------------------------------------------------------------------------
  // Block loader
  // --------------------------------------------------------------------------

  assign nb_load_start  = opening || launch_loads;
  assign nb_next_row    = nb_load_start ? 3'd0 : nb_request_row + 3'd1;
  assign nb_clamped_row = (block_row_q == 7'(LAST_BLOCK_ROW) && nb_next_row > 3'd3) ? 3'd3 : nb_next_row;

  assign nb_read = nb_pending && nb_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_pending     <= 1'b0;
      nb_request_row <= '0;
    end else if (nb_load_start) begin
      nb_pending     <= 1'b1;
      nb_request_row <= '0;
    end else if (nb_read) begin
      nb_request_row <= nb_next_row;
      if (nb_request_row == 3'd7) begin
        nb_pending <= 1'b0;
      end
    end
  end

  // Slot y mod 24 is 8 (b mod 3) + y mod 8 for y = 8b+r
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_row_slot <= '0;
    end else if (nb_load_start || nb_read) begin
      nb_row_slot <= {nb_slot_base, nb_clamped_row};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_word <= '0;
    end else if (opening) begin
      nb_word <= '0;
    end else if (launch_loads) begin
      nb_word <= nb_word + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_return_row <= '0;
      staging_full  <= 1'b0;
    end else begin
      if (nb_valid) begin
        nb_return_row <= nb_return_row + 3'd1;
      end
      if (launch) begin
        staging_full <= 1'b0;
      end else if (nb_valid && nb_return_row == 3'd7) begin
        staging_full <= 1'b1;
      end
    end
  end

  assign staging_row = nb_return_row;

  // --------------------------------------------------------------------------
  // Lane and minimum-select timing
  // --------------------------------------------------------------------------

  // The pair register loads in the select cycle, lane stage 1 one cycle
  // later and the accumulator two; its SAD is whole one cycle after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_delay      <= '0;
      first_phase_delay  <= '0;
      result_delay       <= '0;
      first_offset_delay <= '0;
      last_offset_delay  <= '0;
      odd_delay          <= '0;
    end else begin
      running_delay      <= {running_delay[1], running};
      first_phase_delay  <= {first_phase_delay[1], running && phase == 2'd0};
      result_delay       <= {result_delay[2:1], offset_end};
      first_offset_delay <= {first_offset_delay[2:1], offset == 5'd0};
      last_offset_delay  <= {last_offset_delay[2:1], offset == 5'(LAST_OFFSET)};
      odd_delay          <= {odd_delay[2:1], block_x[0]};
    end
  end

  assign lane_enable  = running_delay[1] || running_delay[2];
  assign offset_start = first_phase_delay[2];
  assign result_valid = result_delay[3];
  assign result_first = first_offset_delay[3];
  assign result_last  = last_offset_delay[3];
  assign result_odd   = odd_delay[3];

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_count <= '0;
    end else if (row_accept) begin
      vector_count <= '0;
    end else if (vector_valid) begin
      vector_count <= vector_count + 7'd1;
    end
  end

  assign vector_block_x   = vector_count;
  assign vector_block_row = block_row_q;

endmodule
