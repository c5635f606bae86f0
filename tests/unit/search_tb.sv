// ============================================================================
// search_tb.sv
// Unit testbench of the motion search against a reference
// ============================================================================

`timescale 1ns / 1ps

module search_tb;

  parameter int LANES = 32;

  localparam int    WIDTH          = 960;
  localparam int    HEIGHT         = 540;
  localparam int    BLOCKS         = 120;
  localparam int    ROW_DEADLINE   = 8900;
  localparam int    ROW_SPACING    = 9000;
  localparam int    BLOCK_CYCLES   = 68;
  localparam real   PERIOD_NS      = 9.009;
  localparam int    WATCHDOG       = 400000;
  localparam int    GREEN_SLOTS    = 32;
  localparam int    NB_SLOTS       = 24;

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               row_start = 1'b0;
  logic [6:0]         block_row = '0;
  logic               green_slot = 1'b0;
  logic               green_read;
  logic [4:0]         green_row_slot;
  logic [6:0]         green_word;
  logic               green_valid = 1'b0;
  logic [63:0]        green_data = '0;
  logic               nb_slot = 1'b0;
  logic               nb_read;
  logic [4:0]         nb_row_slot;
  logic [6:0]         nb_word;
  logic               nb_valid = 1'b0;
  logic [63:0]        nb_data = '0;
  logic               vector_valid;
  logic [6:0]         vector_block_x;
  logic [6:0]         vector_block_row;
  logic signed [5:0]  vector_dx;
  logic signed [4:0]  vector_dy;
  logic [13:0]        vector_sad;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  oxi_search #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .row_start        (row_start),
    .block_row        (block_row),
    .green_slot       (green_slot),
    .green_read       (green_read),
    .green_row_slot   (green_row_slot),
    .green_word       (green_word),
    .green_valid      (green_valid),
    .green_data       (green_data),
    .nb_slot          (nb_slot),
    .nb_read          (nb_read),
    .nb_row_slot      (nb_row_slot),
    .nb_word          (nb_word),
    .nb_valid         (nb_valid),
    .nb_data          (nb_data),
    .vector_valid     (vector_valid),
    .vector_block_x   (vector_block_x),
    .vector_block_row (vector_block_row),
    .vector_dx        (vector_dx),
    .vector_dy        (vector_dy),
    .vector_sad       (vector_sad)
  );

  // ==========================================================================
  // Images and bands
  // ==========================================================================

  byte unsigned green_image [HEIGHT][WIDTH];
  byte unsigned nb_image    [HEIGHT][WIDTH];
  logic [63:0]  green_band  [GREEN_SLOTS][BLOCKS];
  logic [63:0]  nb_band     [NB_SLOTS][BLOCKS];

  int unsigned  random_state = 32'h1234_5678;
  int           errors       = 0;
  int           cycle        = 0;
  int           latency      = 2;
  int           frame_phase  = 0;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int green_pixel(int x, int y);
    return int'(green_image[clamp(y, 0, HEIGHT - 1)][clamp(x, 0, WIDTH - 1)]);
  endfunction

  function automatic int nb_pixel(int x, int y);
    return int'(nb_image[clamp(y, 0, HEIGHT - 1)][clamp(x, 0, WIDTH - 1)]);
  endfunction

  function automatic logic [63:0] pack_word(input bit green, int word, int y);
    logic [63:0] packed_word;
    for (int i = 0; i < 8; i++) begin
      if (green) begin
        packed_word[8*i +: 8] = green_image[y][8*word+i];
      end else begin
        packed_word[8*i +: 8] = nb_image[y][8*word+i];
      end
    end
    return packed_word;
  endfunction

  // The bands as they stand in lines 8b+16 to 8b+21: every slot holds the
  // latest row up to 8b+15, so a slot read early or late returns a stale row.
  task automatic fill_bands(int block_row_index);
    int newest;
    int y;
    newest = clamp(8 * block_row_index + 15, 0, HEIGHT - 1);
    for (int slot = 0; slot < GREEN_SLOTS; slot++) begin
      y = newest - ((newest - slot) % GREEN_SLOTS + GREEN_SLOTS) % GREEN_SLOTS;
      for (int word = 0; word < BLOCKS; word++) begin
        green_band[slot][word] = (y >= 0) ? pack_word(1'b1, word, y) : {32'hDEAD_BEEF, next_random()};
      end
    end
    for (int slot = 0; slot < NB_SLOTS; slot++) begin
      y = newest - ((newest - slot) % NB_SLOTS + NB_SLOTS) % NB_SLOTS;
      for (int word = 0; word < BLOCKS; word++) begin
        nb_band[slot][word] = (y >= 0) ? pack_word(1'b0, word, y) : {32'hDEAD_BEEF, next_random()};
      end
    end
  endtask

  // ==========================================================================
  // Band access frames
  // ==========================================================================

  // Eight-cycle frames: five green slots and four narrowband slots belong to
  // the loaders, at a phase that each run may move.
  localparam logic [7:0] GREEN_OWNED = 8'b1011_0110;
  localparam logic [7:0] NB_OWNED    = 8'b0110_1001;

  logic [2:0]  frame = '0;
  logic [63:0] green_pipe       [4];
  logic [3:0]  green_pipe_valid = '0;
  logic [63:0] nb_pipe          [4];
  logic [3:0]  nb_pipe_valid    = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    frame <= frame + 3'd1;
    green_slot <= rst_n && GREEN_OWNED[3'(frame + 3'd1 + 3'(frame_phase))];
    nb_slot    <= rst_n && NB_OWNED[3'(frame + 3'd1 + 3'(frame_phase))];
  end

  // Read data returns a fixed number of cycles after its request
  always @(posedge clk) begin
    if (!rst_n) begin
      green_pipe_valid <= '0;
      nb_pipe_valid    <= '0;
      green_valid      <= 1'b0;
      nb_valid         <= 1'b0;
    end else begin
      if ($isunknown({green_read, green_row_slot, green_word, nb_read, nb_row_slot, nb_word,
                      vector_valid, vector_block_x, vector_block_row, vector_dx, vector_dy, vector_sad})) begin
        $display("ERROR cycle %0d: an output is unknown after reset", cycle);
        errors++;
      end
      if (green_read && !green_slot) begin
        $display("ERROR cycle %0d: green request outside a loader slot", cycle);
        errors++;
      end
      if (nb_read && !nb_slot) begin
        $display("ERROR cycle %0d: narrowband request outside a loader slot", cycle);
        errors++;
      end
      if (green_read && green_word >= 7'(BLOCKS)) begin
        $display("ERROR cycle %0d: green word %0d", cycle, green_word);
        errors++;
      end
      if (nb_read && (nb_word >= 7'(BLOCKS) || nb_row_slot >= 5'(NB_SLOTS))) begin
        $display("ERROR cycle %0d: narrowband slot %0d word %0d", cycle, nb_row_slot, nb_word);
        errors++;
      end

      green_pipe_valid <= {green_pipe_valid[2:0], green_read};
      green_pipe[0]    <= green_read ? green_band[green_row_slot][clamp(int'(green_word), 0, BLOCKS - 1)] : 'x;
      nb_pipe_valid    <= {nb_pipe_valid[2:0], nb_read};
      nb_pipe[0]       <= nb_read ? nb_band[clamp(int'(nb_row_slot), 0, NB_SLOTS - 1)][clamp(int'(nb_word), 0, BLOCKS - 1)] : 'x;
      for (int i = 1; i < 4; i++) begin
        green_pipe[i] <= green_pipe[i-1];
        nb_pipe[i]    <= nb_pipe[i-1];
      end
      green_valid <= green_pipe_valid[latency-2];
      green_data  <= green_pipe[latency-2];
      nb_valid    <= nb_pipe_valid[latency-2];
      nb_data     <= nb_pipe[latency-2];
    end
  end

  // ==========================================================================
  // Reference search
  // ==========================================================================

  typedef struct {
    int block_row;
    int block_x;
    int dx;
    int dy;
    int sad;
    bit tie_dy;
    bit tie_dx;
  } vector_t;

  vector_t expected [$];

  // Loop bounds of the reference are variables, so that the simulator keeps
  // its 34,816-step loop nest rolled instead of unrolling it at build time.
  int block_size = 8;
  int row_range  = 8;
  int half_lanes = LANES / 2;

  // Candidates in raster order, dy first; only a smaller SAD replaces
  function automatic vector_t reference_block(int block_row_index, int block_x);
    vector_t best;
    int      sad;
    best.block_row = block_row_index;
    best.block_x   = block_x;
    best.sad       = 1 << 20;
    best.tie_dy    = 1'b0;
    best.tie_dx    = 1'b0;
    for (int dy = -row_range; dy <= row_range; dy++) begin
      for (int dx = -half_lanes; dx < half_lanes; dx++) begin
        sad = 0;
        for (int r = 0; r < block_size; r++) begin
          for (int c = 0; c < block_size; c++) begin
            int x;
            int y;
            int difference;
            x          = 8 * block_x + c;
            y          = 8 * block_row_index + r;
            difference = nb_pixel(x, y) - green_pixel(x + dx, y + dy);
            sad += (difference < 0) ? -difference : difference;
          end
        end
        if (sad < best.sad) begin
          best.sad    = sad;
          best.dx     = dx;
          best.dy     = dy;
          best.tie_dy = 1'b0;
          best.tie_dx = 1'b0;
        end else if (sad == best.sad && dy != best.dy) begin
          best.tie_dy = 1'b1;
        end else if (sad == best.sad) begin
          best.tie_dx = 1'b1;
        end
      end
    end
    return best;
  endfunction

  // ==========================================================================
  // Vector checks
  // ==========================================================================

  int     row_start_cycle   = 0;
  int     first_vector      = -1;
  int     last_vector       = -1;
  int     vectors_seen      = 0;
  int     vectors_expected  = 0;
  bit     discard           = 0;
  int     row_ties          [2][2];

  always @(posedge clk) begin
    if (rst_n && vector_valid && !discard) begin
      vector_t want;
      vectors_seen++;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected vector for block %0d of row %0d", cycle, vector_block_x, vector_block_row);
        errors++;
      end else begin
        want = expected.pop_front();
        if (int'(vector_block_row) != want.block_row || int'(vector_block_x) != want.block_x
            || int'(vector_dx) != want.dx || int'(vector_dy) != want.dy || int'(vector_sad) != want.sad) begin
          if (errors < 20) begin
            $display("ERROR cycle %0d: got row %0d block %0d dx %0d dy %0d sad %0d, expected row %0d block %0d dx %0d dy %0d sad %0d",
                     cycle, vector_block_row, vector_block_x, vector_dx, vector_dy, vector_sad,
                     want.block_row, want.block_x, want.dx, want.dy, want.sad);
          end
          errors++;
        end
      end
      if (cycle - row_start_cycle > ROW_DEADLINE) begin
        $display("ERROR cycle %0d: vector %0d cycles after the row start", cycle, cycle - row_start_cycle);
        errors++;
      end
      if (first_vector < 0) begin
        first_vector = cycle - row_start_cycle;
      end else if (cycle - row_start_cycle - last_vector != BLOCK_CYCLES) begin
        $display("ERROR cycle %0d: vectors %0d cycles apart", cycle, cycle - row_start_cycle - last_vector);
        errors++;
      end
      last_vector = cycle - row_start_cycle;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Random texture; the narrowband image is the green one displaced by a
  // motion that changes from region to region, plus noise.
  task automatic make_random_images(int full_range);
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        green_image[y][x] = full_range ? 8'(next_random()) : 8'(next_random() % 160);
      end
    end
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        int motion_x;
        int motion_y;
        int noise;
        motion_x = ((x / 64 + y / 48) % 23) - 11;
        motion_y = ((x / 80 + 2 * (y / 40)) % 19) - 9;
        noise    = int'(next_random() % 7) - 3;
        nb_image[y][x] = 8'(clamp(green_pixel(x + motion_x, y + motion_y) + noise, 0, 255));
      end
    end
  endtask

  // Every candidate has the same SAD
  task automatic make_flat_images(int green_level, int nb_level);
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        green_image[y][x] = 8'(green_level);
        nb_image[y][x]    = 8'(nb_level);
      end
    end
  endtask

  // A tile of 6 columns by 8 rows gives equal SADs at dy and dy+8 and at
  // every sixth dx, with the match at (2, -3) and a constant offset.
  task automatic make_periodic_images(int offset);
    byte unsigned tile [8][6];
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 6; c++) begin
        tile[r][c] = 8'(next_random() % 200);
      end
    end
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        green_image[y][x] = tile[y % 8][x % 6];
      end
    end
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        nb_image[y][x] = 8'(green_pixel(x + 2, y - 3) + offset);
      end
    end
  endtask

  // Ties are counted by block parity: [parity][0] across dy, [parity][1] across dx
  task automatic expect_row(int block_row_index);
    vector_t want;
    for (int block_x = 0; block_x < BLOCKS; block_x++) begin
      want = reference_block(block_row_index, block_x);
      expected.push_back(want);
      vectors_expected++;
      row_ties[block_x % 2][0] += int'(want.tie_dy);
      row_ties[block_x % 2][1] += int'(want.tie_dx);
    end
  endtask

  // Fills the bands, pulses row_start and waits out the row's time
  task automatic search_row(int block_row_index);
    fill_bands(block_row_index);
    expect_row(block_row_index);
    @(posedge clk);
    row_start       <= 1'b1;
    block_row       <= 7'(block_row_index);
    row_start_cycle = cycle + 1;
    first_vector    = -1;
    @(posedge clk);
    row_start <= 1'b0;
    block_row <= 7'(next_random());
    repeat (ROW_SPACING - 2) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d vectors of block row %0d missing", expected.size(), block_row_index);
      errors++;
      expected.delete();
    end
    $display("block row %2d: first vector %0d cycles and last %0d cycles after row_start", block_row_index, first_vector, last_vector);
  endtask

  // A row start during a search must be ignored
  task automatic search_row_with_stray_start(int block_row_index, int stray_row);
    fill_bands(block_row_index);
    expect_row(block_row_index);
    @(posedge clk);
    row_start       <= 1'b1;
    block_row       <= 7'(block_row_index);
    row_start_cycle = cycle + 1;
    first_vector    = -1;
    @(posedge clk);
    row_start <= 1'b0;
    repeat (3000) @(posedge clk);
    row_start <= 1'b1;
    block_row <= 7'(stray_row);
    @(posedge clk);
    row_start <= 1'b0;
    repeat (ROW_SPACING - 3003) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d vectors of block row %0d missing", expected.size(), block_row_index);
      errors++;
      expected.delete();
    end
  endtask

  // A reset in mid-search drops the row; the next row must be whole
  task automatic reset_during_row(int block_row_index, int reset_cycle);
    fill_bands(block_row_index);
    discard = 1'b1;
    @(posedge clk);
    row_start <= 1'b1;
    block_row <= 7'(block_row_index);
    @(posedge clk);
    row_start <= 1'b0;
    repeat (reset_cycle) @(posedge clk);
    rst_n <= 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    discard = 1'b0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  typedef enum {
    RANDOM_IMAGES,
    LOG_RANGE_IMAGES,
    FLAT_IMAGES,
    PERIODIC_IMAGES,
    SEARCH_ROW,
    STRAY_START,
    RESET_IN_ROW
  } step_kind_t;

  typedef struct {
    step_kind_t kind;
    int         first;
    int         second;
  } step_t;

  step_t plan [$];
  string test_name = "random";

  // Steps of the run
  task automatic run_plan();
    foreach (plan[i]) begin
      case (plan[i].kind)
        RANDOM_IMAGES:    make_random_images(1);
        LOG_RANGE_IMAGES: make_random_images(0);
        FLAT_IMAGES:      make_flat_images(plan[i].first, plan[i].second);
        PERIODIC_IMAGES:  make_periodic_images(plan[i].first);
        SEARCH_ROW:       search_row(plan[i].first);
        STRAY_START:      search_row_with_stray_start(plan[i].first, plan[i].second);
        RESET_IN_ROW:     reset_during_row(plan[i].first, plan[i].second);
        default:          errors++;
      endcase
    end
  endtask

  initial begin
    int unsigned seed;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed | 32'h1;
    end
    if ($value$plusargs("latency=%d", latency)) begin
    end
    if ($value$plusargs("phase=%d", frame_phase)) begin
    end
    if (latency < 2 || latency > 5) begin
      $display("ERROR: latency %0d outside 2 to 5", latency);
      errors++;
      latency = 2;
    end
    $display("test %s, %0d lanes, read latency %0d, frame phase %0d", test_name, LANES, latency, frame_phase);

    case (test_name)
      "random": begin
        plan.push_back('{RANDOM_IMAGES, 0, 0});
        plan.push_back('{SEARCH_ROW, 0, 0});
        plan.push_back('{SEARCH_ROW, 1, 0});
        plan.push_back('{SEARCH_ROW, 34, 0});
        plan.push_back('{LOG_RANGE_IMAGES, 0, 0});
        plan.push_back('{SEARCH_ROW, 66, 0});
        plan.push_back('{SEARCH_ROW, 67, 0});
      end
      "flat": begin
        plan.push_back('{FLAT_IMAGES, 77, 77});
        plan.push_back('{SEARCH_ROW, 0, 0});
        plan.push_back('{FLAT_IMAGES, 10, 200});
        plan.push_back('{SEARCH_ROW, 67, 0});
        plan.push_back('{SEARCH_ROW, 21, 0});
      end
      "periodic": begin
        plan.push_back('{PERIODIC_IMAGES, 0, 0});
        plan.push_back('{SEARCH_ROW, 0, 0});
        plan.push_back('{SEARCH_ROW, 6, 0});
        plan.push_back('{PERIODIC_IMAGES, 5, 0});
        plan.push_back('{SEARCH_ROW, 41, 0});
        plan.push_back('{SEARCH_ROW, 67, 0});
      end
      "restart": begin
        plan.push_back('{RANDOM_IMAGES, 0, 0});
        plan.push_back('{STRAY_START, 12, 13});
        plan.push_back('{RESET_IN_ROW, 20, 4321});
        plan.push_back('{SEARCH_ROW, 20, 0});
        plan.push_back('{RESET_IN_ROW, 45, 150});
        plan.push_back('{SEARCH_ROW, 67, 0});
      end
      default: begin
        $display("ERROR: unknown test %s", test_name);
        errors++;
      end
    endcase

    row_ties = '{'{0, 0}, '{0, 0}};
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    run_plan();

    // The tie runs must really contain ties in both block parities
    $display("ties across dy: %0d even, %0d odd blocks; across dx: %0d even, %0d odd blocks",
             row_ties[0][0], row_ties[1][0], row_ties[0][1], row_ties[1][1]);
    if ((test_name == "flat" || test_name == "periodic")
        && (row_ties[0][0] == 0 || row_ties[1][0] == 0 || row_ties[0][1] == 0 || row_ties[1][1] == 0)) begin
      $display("ERROR: the stimulus gave no tie in some block parity");
      errors++;
    end
    if (vectors_seen != vectors_expected) begin
      $display("ERROR: %0d vectors seen, %0d expected", vectors_seen, vectors_expected);
      errors++;
    end
    $display("%0d vectors checked, %0d errors", vectors_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("ERROR: watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
