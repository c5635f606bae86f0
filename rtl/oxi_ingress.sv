// ============================================================================
// oxi_ingress.sv
// Video input registers, checks, input timer and band writers
// ============================================================================

module oxi_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s_nb_tvalid,
  input  logic        s_nb_tuser,
  input  logic        s_nb_tlast,
  input  logic [9:0]  s_nb_tdata,
  input  logic        s_wl_tvalid,
  input  logic        s_wl_tuser,
  input  logic        s_wl_tlast,
  input  logic [19:0] s_wl_tdata,

  output logic [2:0]  frame_phase_next,

  output logic        nb_write,
  output logic [4:0]  nb_write_slot,
  output logic [6:0]  nb_write_word,
  output logic [63:0] nb_write_data,
  output logic        wl_write,
  output logic [4:0]  wl_write_slot,
  output logic [6:0]  wl_write_word,
  output logic [63:0] green_write_data,
  output logic [63:0] ratio_write_data,

  output logic        search_row_start,
  output logic [6:0]  search_block_row,
  output logic        ratio_row_start,
  output logic [9:0]  ratio_row,
  output logic [4:0]  ratio_row_slot,
  output logic        output_start,

  output logic        field_parity,
  output logic        kill_current,
  output logic        kill_previous,

  input  logic        status_clear,
  input  logic [4:0]  status_clear_mask,
  output logic [4:0]  status,
  output logic        running
);

  // --------------------------------------------------------------------------
  // Field grid
  // --------------------------------------------------------------------------

  localparam int LINE_CYCLES  = 1646;
  localparam int LINE_BEATS   = 960;
  localparam int LAST_ROW     = 539;
  localparam int WINDOW       = 64;
  localparam int LAST_LINE    = 1023;
  localparam int NB_SLOTS     = 24;

  // Shortest field 924,600 cycles = line 561, cycle 1194. Stage 1 sees the
  // timer one cycle behind its beat, so it compares with cycle 1193.
  localparam int LEGAL_LINE        = 561;
  localparam int LEGAL_CYCLE_EARLY = 1193;

  // A white-light field start from cycle 924,536 on may belong to a field
  // start up to 64 cycles later, so it is judged by that start instead.
  localparam int DEFER_CYCLE = 1130;

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  //
  // Overlay pixel (x, y) must sit in the output register while the input
  // timer reads line y+24, cycle x-2. Working back through the map stage and
  // the output register (2), the two crossing registers of the smoothed
  // stream (2), the smoother's seven stages (7) and its two-column look-ahead
  // (2), ratio pixel (x, r) must be at the smoother input at line r+22, cycle
  // x-15. The ratio path needs 25 cycles from the start of its first access
  // frame to that input: two frames of reads (16), pixel select and six
  // stages of indices, calibration and interpolation (7), and the two
  // crossing registers (2). Its row therefore starts 40 cycles before line
  // r+22.
  localparam int RATIO_LEAD  = 40;
  localparam int FRAME_CYCLE = LINE_CYCLES - RATIO_LEAD;

  // The row start pulse passes this register, the crossing register and the
  // ratio path's input register before the path's frame count starts.
  localparam int RATIO_START_CYCLE = FRAME_CYCLE - 4;
  localparam int RATIO_FIRST_LINE  = 21;
  localparam int RATIO_LAST_LINE   = RATIO_FIRST_LINE + LAST_ROW;

  // The output timer reads (0, 0) at line 23, cycle 1641, three cycles before
  // the first overlay beat is in the output register. Its start pulse passes
  // three registers on the way.
  localparam int OUTPUT_START_LINE  = 23;
  localparam int OUTPUT_START_CYCLE = 1637;

  localparam int SEARCH_FIRST_LINE = 16;
  localparam int SEARCH_LAST_LINE  = SEARCH_FIRST_LINE + 8 * 67;

  typedef enum logic [1:0] {
    ENGINE_IDLE    = 2'd0,
    ENGINE_PENDING = 2'd1,
    ENGINE_RUNNING = 2'd2
  } engine_state_t;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic [1:0]  take_q;
  logic        nb_valid_1;
  logic        nb_user_1;
  logic        nb_last_1;
  logic [9:0]  nb_data_1;
  logic        wl_valid_1;
  logic        wl_user_1;
  logic        wl_last_1;
  logic [19:0] wl_data_1;

  // Beats at the first four edges after reset are dropped: two in the reset
  // synchronizer and two here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q     <= 2'b00;
      nb_valid_1 <= 1'b0;
      wl_valid_1 <= 1'b0;
    end else begin
      take_q     <= {take_q[0], 1'b1};
      nb_valid_1 <= s_nb_tvalid & take_q[1];
      wl_valid_1 <= s_wl_tvalid & take_q[1];
    end
  end

  always_ff @(posedge clk) begin
    nb_user_1 <= s_nb_tuser;
    nb_last_1 <= s_nb_tlast;
    nb_data_1 <= s_nb_tdata;
    wl_user_1 <= s_wl_tuser;
    wl_last_1 <= s_wl_tlast;
    wl_data_1 <= s_wl_tdata;
  end

  // --------------------------------------------------------------------------
  // Log conversion
  // --------------------------------------------------------------------------

  logic [7:0] nb_log;
  logic [7:0] green_log;
  logic [7:0] red_log;

  oxi_log2 u_nb_log (
    .value  (nb_data_1),
    .result (nb_log)
  );

  oxi_log2 u_green_log (
    .value  (wl_data_1[9:0]),
    .result (green_log)
  );

  oxi_log2 u_red_log (
    .value  (wl_data_1[19:10]),
    .result (red_log)
  );

  // --------------------------------------------------------------------------
  // Input timer
  // --------------------------------------------------------------------------

  engine_state_t engine_state_q;
  logic [9:0]    line_q;
  logic [10:0]   cycle_q;
  logic [4:0]    nb_slot_q;
  logic          legal_start;
  logic          restart;
  logic          line_end;

  assign legal_start = (engine_state_q != ENGINE_RUNNING)
                     | (line_q > 10'(LEGAL_LINE))
                     | ((line_q == 10'(LEGAL_LINE)) & (cycle_q >= 11'(LEGAL_CYCLE_EARLY)));
  assign restart     = nb_valid_1 & nb_user_1 & legal_start;
  assign line_end    = (cycle_q == 11'(LINE_CYCLES - 1));

  // The timer reads the field cycle of the beat in stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q    <= 10'(LAST_LINE);
      cycle_q   <= 11'd0;
      nb_slot_q <= 5'd0;
    end else if (restart) begin
      line_q    <= 10'd0;
      cycle_q   <= 11'd0;
      nb_slot_q <= 5'd0;
    end else if (line_end) begin
      cycle_q   <= 11'd0;
      nb_slot_q <= (nb_slot_q == 5'(NB_SLOTS - 1)) ? 5'd0 : nb_slot_q + 5'd1;
      if (line_q != 10'(LAST_LINE)) begin
        line_q <= line_q + 10'd1;
      end
    end else begin
      cycle_q <= cycle_q + 11'd1;
    end
  end

  // Access frame, phase 0 at FRAME_CYCLE of every line
  logic [2:0] frame_phase_next_q;
  logic [2:0] frame_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase_next_q <= 3'd0;
      frame_phase_q      <= 3'd0;
    end else begin
      frame_phase_next_q <= (cycle_q == 11'(FRAME_CYCLE - 2)) ? 3'd0 : frame_phase_next_q + 3'd1;
      frame_phase_q      <= frame_phase_next_q;
    end
  end

  assign frame_phase_next = frame_phase_next_q;

  // --------------------------------------------------------------------------
  // Stage 2, aligned with the timer
  // --------------------------------------------------------------------------

  logic       start_2;
  logic       nb_valid_2;
  logic       nb_user_2;
  logic       nb_last_2;
  logic [7:0] nb_log_2;
  logic       wl_valid_2;
  logic       wl_user_2;
  logic       wl_last_2;
  logic [7:0] green_log_2;
  logic [7:0] red_log_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_2    <= 1'b0;
      nb_valid_2 <= 1'b0;
      wl_valid_2 <= 1'b0;
    end else begin
      start_2    <= restart;
      nb_valid_2 <= nb_valid_1;
      wl_valid_2 <= wl_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    nb_user_2   <= nb_user_1;
    nb_last_2   <= nb_last_1;
    nb_log_2    <= nb_log;
    wl_user_2   <= wl_user_1;
    wl_last_2   <= wl_last_1;
    green_log_2 <= green_log;
    red_log_2   <= red_log;
  end

  logic grid_line;
  logic checking;

  assign grid_line = (line_q <= 10'(LAST_ROW));
  assign checking  = (engine_state_q != ENGINE_IDLE);

  // --------------------------------------------------------------------------
  // Narrowband checks
  // --------------------------------------------------------------------------

  logic nb_line_start;
  logic nb_length_error;
  logic nb_grid_error;
  logic nb_missing;
  logic nb_short_field;

  oxi_line_check u_nb_line (
    .clk          (clk),
    .rst_n        (rst_n),
    .valid        (nb_valid_2),
    .first        (nb_user_2),
    .last         (nb_last_2),
    .line_start   (nb_line_start),
    .length_error (nb_length_error),
    .beat         ()
  );

  assign nb_grid_error  = nb_line_start & ~((cycle_q == 11'd0) & grid_line);
  assign nb_missing     = (cycle_q == 11'd0) & grid_line & ~nb_line_start;
  assign nb_short_field = nb_valid_2 & nb_user_2 & ~start_2;

  // --------------------------------------------------------------------------
  // White-light checks
  // --------------------------------------------------------------------------

  logic        wl_line_start;
  logic        wl_length_error;
  logic [9:0]  wl_beat;
  logic        wl_first;
  logic [9:0]  wl_row_q;
  logic [9:0]  wl_line_row;
  logic [10:0] line_ahead;
  logic        row_on_grid;
  logic        start_in_window;
  logic        first_in_window;
  logic        first_deferred;
  logic        wl_stray;
  logic        wl_seen_q;
  logic        wl_missing;
  logic        window_check;

  oxi_line_check u_wl_line (
    .clk          (clk),
    .rst_n        (rst_n),
    .valid        (wl_valid_2),
    .first        (wl_user_2),
    .last         (wl_last_2),
    .line_start   (wl_line_start),
    .length_error (wl_length_error),
    .beat         (wl_beat)
  );

  // Rows count from tuser and tlast alone
  assign wl_first    = wl_valid_2 & wl_user_2;
  assign wl_line_row = wl_first ? 10'd0 : wl_row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wl_row_q <= 10'd0;
    end else if (wl_valid_2 & wl_last_2 & (wl_line_row != 10'(LAST_LINE))) begin
      wl_row_q <= wl_line_row + 10'd1;
    end else begin
      wl_row_q <= wl_line_row;
    end
  end

  // Window of row r: line r up to cycle 64, or line r-1 from cycle 1582
  assign line_ahead      = {1'b0, line_q} + 11'd1;
  assign row_on_grid     = (wl_line_row != 10'd0) & (wl_line_row <= 10'(LAST_ROW));
  assign start_in_window = row_on_grid
                         & (((line_q == wl_line_row) & (cycle_q <= 11'(WINDOW)))
                         | ((line_ahead == {1'b0, wl_line_row}) & (cycle_q >= 11'(LINE_CYCLES - WINDOW))));
  assign first_in_window = (line_q == 10'd0) & (cycle_q <= 11'(WINDOW));
  assign first_deferred  = (line_q > 10'(LEGAL_LINE))
                         | ((line_q == 10'(LEGAL_LINE)) & (cycle_q >= 11'(DEFER_CYCLE)));
  assign wl_stray        = wl_line_start
                         & (wl_first ? ~(first_in_window | first_deferred) : ~start_in_window);

  // Row 0 is judged by the field start itself
  assign window_check = (cycle_q == 11'(WINDOW)) & (line_q != 10'd0) & grid_line;
  assign wl_missing   = window_check & ~(wl_seen_q | (wl_line_start & ~wl_first & start_in_window));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wl_seen_q <= 1'b0;
    end else if (cycle_q == 11'(WINDOW)) begin
      wl_seen_q <= 1'b0;
    end else if (wl_line_start & ~wl_first & start_in_window) begin
      wl_seen_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Clean field start
  // --------------------------------------------------------------------------

  logic [6:0] wl_age_q;
  logic       clean_seen_q;
  logic       clean_now;
  logic       start_decision;

  // Cycles since the last white-light field start, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wl_age_q <= 7'h7f;
    end else if (wl_first) begin
      wl_age_q <= 7'd1;
    end else if (wl_age_q != 7'h7f) begin
      wl_age_q <= wl_age_q + 7'd1;
    end
  end

  assign clean_now      = wl_first | (start_2 ? (wl_age_q <= 7'(WINDOW)) : clean_seen_q);
  assign start_decision = (line_q == 10'd0) & (cycle_q == 11'(WINDOW));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_seen_q <= 1'b0;
    end else begin
      clean_seen_q <= clean_now;
    end
  end

  // --------------------------------------------------------------------------
  // Engine state and errors
  // --------------------------------------------------------------------------

  logic [4:0] events;
  logic [4:0] pending_q;
  logic [4:0] status_q;
  logic [4:0] status_kept;
  logic       unclean_start;
  logic       kill_current_q;
  logic       kill_previous_q;
  logic       field_parity_q;

  assign unclean_start = start_decision & ~clean_now & (engine_state_q == ENGINE_RUNNING);

  assign events = {5{checking}} & {nb_short_field,
                                   wl_stray | wl_missing | unclean_start,
                                   nb_missing,
                                   nb_grid_error,
                                   nb_length_error | wl_length_error};

  assign status_kept = status_clear ? (status_q & ~status_clear_mask) : status_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state_q <= ENGINE_IDLE;
      pending_q      <= 5'd0;
      status_q       <= 5'd0;
    end else begin
      status_q <= status_kept;
      case (engine_state_q)
        ENGINE_IDLE: begin
          pending_q <= 5'd0;
          if (restart) begin
            engine_state_q <= ENGINE_PENDING;
          end
        end
        ENGINE_PENDING: begin
          if (restart) begin
            pending_q <= 5'd0;
          end else if (start_decision & clean_now) begin
            engine_state_q <= ENGINE_RUNNING;
            status_q       <= status_kept | pending_q | events;
          end else if (start_decision) begin
            engine_state_q <= ENGINE_IDLE;
          end else begin
            pending_q <= pending_q | events;
          end
        end
        default: begin
          status_q <= status_kept | events;
        end
      endcase
    end
  end

  // Error flag of each field. The previous field's flag serves its last
  // overlay rows, which leave after the next field has started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kill_current_q  <= 1'b0;
      kill_previous_q <= 1'b0;
      field_parity_q  <= 1'b0;
    end else if (restart) begin
      kill_current_q  <= 1'b0;
      kill_previous_q <= kill_current_q | (|events);
      field_parity_q  <= ~field_parity_q;
    end else if (|events) begin
      kill_current_q <= 1'b1;
    end
  end

  assign status        = status_q;
  assign running       = (engine_state_q == ENGINE_RUNNING);
  assign kill_current  = kill_current_q;
  assign kill_previous = kill_previous_q;
  assign field_parity  = field_parity_q;

  // --------------------------------------------------------------------------
  // Schedule pulses
  // --------------------------------------------------------------------------

  logic search_line;
  logic ratio_line;

  assign search_line = (line_q >= 10'(SEARCH_FIRST_LINE)) & (line_q <= 10'(SEARCH_LAST_LINE)) & (line_q[2:0] == 3'd0);
  assign ratio_line  = (line_q >= 10'(RATIO_FIRST_LINE)) & (line_q <= 10'(RATIO_LAST_LINE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_row_start <= 1'b0;
      search_block_row <= 7'd0;
      ratio_row_start  <= 1'b0;
      ratio_row        <= 10'd0;
      ratio_row_slot   <= 5'd0;
      output_start     <= 1'b0;
    end else begin
      search_row_start <= running & search_line & (cycle_q == 11'd0);
      search_block_row <= 7'((line_q - 10'(SEARCH_FIRST_LINE)) >> 3);
      ratio_row_start  <= running & ratio_line & (cycle_q == 11'(RATIO_START_CYCLE));
      ratio_row        <= line_q - 10'(RATIO_FIRST_LINE);
      ratio_row_slot   <= (nb_slot_q >= 5'(RATIO_FIRST_LINE)) ? nb_slot_q - 5'(RATIO_FIRST_LINE)
                                                              : nb_slot_q + 5'(NB_SLOTS - RATIO_FIRST_LINE);
      output_start     <= running & (line_q == 10'(OUTPUT_START_LINE)) & (cycle_q == 11'(OUTPUT_START_CYCLE));
    end
  end

  // --------------------------------------------------------------------------
  // Narrowband writer
  // --------------------------------------------------------------------------

  logic        nb_active;
  logic        nb_word_done;
  logic [55:0] nb_bytes;
  logic        nb_write_q;

  assign nb_active    = checking & grid_line & (cycle_q < 11'(LINE_BEATS));
  assign nb_word_done = nb_active & (cycle_q[2:0] == 3'd7);

  for (genvar lane = 0; lane < 7; lane++) begin : g_nb_lane
    logic lane_clock;

    oxi_clock_gate u_gate (
      .clk       (clk),
      .enable    (nb_active & (cycle_q[2:0] == 3'(lane))),
      .scan_en   (scan_en),
      .gated_clk (lane_clock)
    );

    logic [7:0] lane_q;

    always_ff @(posedge lane_clock) begin
      lane_q <= nb_log_2;
    end

    assign nb_bytes[8*lane +: 8] = lane_q;
  end

  logic nb_hold_clock;

  oxi_clock_gate u_nb_hold_gate (
    .clk       (clk),
    .enable    (nb_word_done),
    .scan_en   (scan_en),
    .gated_clk (nb_hold_clock)
  );

  always_ff @(posedge nb_hold_clock) begin
    nb_write_data <= {nb_log_2, nb_bytes};
    nb_write_slot <= nb_slot_q;
    nb_write_word <= cycle_q[9:3];
  end

  // The band takes a pending word at the next phase 0, at most eight cycles on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_write_q <= 1'b0;
    end else if (nb_word_done) begin
      nb_write_q <= 1'b1;
    end else if (frame_phase_q == 3'd0) begin
      nb_write_q <= 1'b0;
    end
  end

  assign nb_write = nb_write_q;

  // --------------------------------------------------------------------------
  // White-light writer
  // --------------------------------------------------------------------------

  logic signed [8:0] log_difference;
  logic [7:0]        ratio_log_2;
  logic        wl_keep_line_q;
  logic        wl_keep;
  logic        wl_active;
  logic        wl_word_done;
  logic [55:0] green_bytes;
  logic [55:0] ratio_bytes;
  logic        wl_write_q;

  // Lines outside their window are not written, so that a stray line never
  // overwrites a row that is still being read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wl_keep_line_q <= 1'b0;
    end else if (wl_line_start) begin
      wl_keep_line_q <= ~checking | ~wl_stray;
    end
  end

  // Log ratio, saturated to a signed byte
  assign log_difference = $signed({1'b0, red_log_2}) - $signed({1'b0, green_log_2});

  always_comb begin
    if (log_difference > 9'sd127) begin
      ratio_log_2 = 8'h7f;
    end else if (log_difference < -9'sd128) begin
      ratio_log_2 = 8'h80;
    end else begin
      ratio_log_2 = log_difference[7:0];
    end
  end

  assign wl_keep      = wl_line_start ? (~checking | ~wl_stray) : wl_keep_line_q;
  assign wl_active    = wl_valid_2 & wl_keep;
  assign wl_word_done = wl_active & (wl_beat[2:0] == 3'd7);

  for (genvar lane = 0; lane < 7; lane++) begin : g_wl_lane
    logic lane_clock;

    oxi_clock_gate u_gate (
      .clk       (clk),
      .enable    (wl_active & (wl_beat[2:0] == 3'(lane))),
      .scan_en   (scan_en),
      .gated_clk (lane_clock)
    );

    logic [7:0] green_lane_q;
    logic [7:0] ratio_lane_q;

    always_ff @(posedge lane_clock) begin
      green_lane_q <= green_log_2;
      ratio_lane_q <= ratio_log_2;
    end

    assign green_bytes[8*lane +: 8] = green_lane_q;
    assign ratio_bytes[8*lane +: 8] = ratio_lane_q;
  end

  logic wl_hold_clock;

  oxi_clock_gate u_wl_hold_gate (
    .clk       (clk),
    .enable    (wl_word_done),
    .scan_en   (scan_en),
    .gated_clk (wl_hold_clock)
  );

  always_ff @(posedge wl_hold_clock) begin
    green_write_data <= {green_log_2, green_bytes};
    ratio_write_data <= {ratio_log_2, ratio_bytes};
    wl_write_slot    <= wl_line_row[4:0];
    wl_write_word    <= wl_beat[9:3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wl_write_q <= 1'b0;
    end else if (wl_word_done) begin
      wl_write_q <= 1'b1;
    end else if (frame_phase_q == 3'd0) begin
      wl_write_q <= 1'b0;
    end
  end

  assign wl_write = wl_write_q;

endmodule
