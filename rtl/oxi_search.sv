// ============================================================================
// oxi_search.sv
// Motion search of the narrowband blocks
// ============================================================================

module oxi_search #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Schedule
  input  logic               row_start,
  input  logic [6:0]         block_row,

  // Green band, window loader
  input  logic               green_slot,
  output logic               green_read,
  output logic [4:0]         green_row_slot,
  output logic [6:0]         green_word,
  input  logic               green_valid,
  input  logic [63:0]        green_data,

  // Narrowband band, block loader
  input  logic               nb_slot,
  output logic               nb_read,
  output logic [4:0]         nb_row_slot,
  output logic [6:0]         nb_word,
  input  logic               nb_valid,
  input  logic [63:0]        nb_data,

  // Best offset of each block
  output logic               vector_valid,
  output logic [6:0]         vector_block_x,
  output logic [6:0]         vector_block_row,
  output logic signed [5:0]  vector_dx,
  output logic signed [4:0]  vector_dy,
  output logic [13:0]        vector_sad
);

  localparam int PAIR = LANES + 7;

  logic [4:0]          strip_row;
  logic                replicate_low;
  logic                replicate_high;
  logic                window_rotate_up;
  logic                window_rotate_down;
  logic                window_shift;
  logic [2:0]          staging_row;
  logic                block_advance;
  logic                pair_load;
  logic [1:0]          pair_select;
  logic                lane_enable;
  logic                offset_start;
  logic                result_valid;
  logic                result_first;
  logic                result_last;
  logic                result_odd;
  logic [PAIR*8-1:0]   pair_upper;
  logic [PAIR*8-1:0]   pair_lower;
  logic [127:0]        block_pair;
  logic [LANES*14-1:0] lane_sad;

  // --------------------------------------------------------------------------
  // Sequencing and loaders
  // --------------------------------------------------------------------------

  oxi_search_control #(
    .LANES (LANES)
  ) u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .row_start          (row_start),
    .block_row          (block_row),
    .green_slot         (green_slot),
    .green_read         (green_read),
    .green_row_slot     (green_row_slot),
    .green_word         (green_word),
    .green_valid        (green_valid),
    .nb_slot            (nb_slot),
    .nb_read            (nb_read),
    .nb_row_slot        (nb_row_slot),
    .nb_word            (nb_word),
    .nb_valid           (nb_valid),
    .strip_row          (strip_row),
    .replicate_low      (replicate_low),
    .replicate_high     (replicate_high),
    .window_rotate_up   (window_rotate_up),
    .window_rotate_down (window_rotate_down),
    .window_shift       (window_shift),
    .staging_row        (staging_row),
    .block_advance      (block_advance),
    .pair_load          (pair_load),
    .pair_select        (pair_select),
    .lane_enable        (lane_enable),
    .offset_start       (offset_start),
    .result_valid       (result_valid),
    .result_first       (result_first),
    .result_last        (result_last),
    .result_odd         (result_odd),
    .vector_valid       (vector_valid),
    .vector_block_x     (vector_block_x),
    .vector_block_row   (vector_block_row)
  );

  // --------------------------------------------------------------------------
  // Window and block
  // --------------------------------------------------------------------------

  oxi_window #(
    .LANES (LANES)
  ) u_window (
    .clk            (clk),
    .scan_en        (scan_en),
    .strip_write    (green_valid),
    .strip_row      (strip_row),
    .replicate_low  (replicate_low),
    .replicate_high (replicate_high),
    .green_data     (green_data),
    .rotate_up      (window_rotate_up),
    .rotate_down    (window_rotate_down),
    .shift          (window_shift),
    .pair_load      (pair_load),
    .pair_select    (pair_select),
    .pair_upper     (pair_upper),
    .pair_lower     (pair_lower)
  );

  oxi_block u_block (
    .clk           (clk),
    .scan_en       (scan_en),
    .staging_write (nb_valid),
    .staging_row   (staging_row),
    .nb_data       (nb_data),
    .advance       (block_advance),
    .pair_load     (pair_load),
    .pair_select   (pair_select),
    .block_pair    (block_pair)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Lane j holds column offset j-LANES/2 and reads pair columns j to j+7
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    oxi_lane u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (lane_enable),
      .offset_start (offset_start),
      .window_pair  ({pair_lower[8*j +: 64], pair_upper[8*j +: 64]}),
      .block_pair   (block_pair),
      .sad          (lane_sad[14*j +: 14])
    );
  end

  // --------------------------------------------------------------------------
  // Minimum select
  // --------------------------------------------------------------------------

  oxi_min_select #(
    .LANES (LANES)
  ) u_min_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_sad     (lane_sad),
    .result_valid (result_valid),
    .result_first (result_first),
    .result_last  (result_last),
    .result_odd   (result_odd),
    .vector_valid (vector_valid),
    .vector_dx    (vector_dx),
    .vector_dy    (vector_dy),
    .vector_sad   (vector_sad)
  );

endmodule
