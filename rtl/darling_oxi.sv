// ============================================================================
// darling_oxi.sv
// Oxygen-saturation imaging engine, top level
// ============================================================================

module darling_oxi #(
  parameter int LANES = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        s_nb_tvalid,
  input  logic        s_nb_tuser,
  input  logic        s_nb_tlast,
  input  logic [9:0]  s_nb_tdata,
  input  logic        s_wl_tvalid,
  input  logic        s_wl_tuser,
  input  logic        s_wl_tlast,
  input  logic [19:0] s_wl_tdata,

  output logic        m_ov_tvalid,
  output logic        m_ov_tuser,
  output logic        m_ov_tlast,
  output logic [31:0] m_ov_tdata,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic apb_reset_n;
  logic core_ready;
  logic apb_ready;

  oxi_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  oxi_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_pin (presetn),
    .scan_mode (scan_mode),
    .rst_n     (apb_reset_n)
  );

  // Each reset as seen by the other domain, synchronized on both edges
  oxi_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (apb_reset_n),
    .async_in (core_reset_n),
    .sync_out (core_ready)
  );

  oxi_sync #(
    .RESET_VALUE (1'b1)
  ) u_apb_ready_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (apb_reset_n),
    .sync_out (apb_ready)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        register_write;
  logic [11:0] register_address;
  logic [31:0] register_write_data;
  logic [13:0] threshold;
  logic [4:0]  status;
  logic        running;
  logic [6:0]  cal_read_code;
  logic [23:0] map_read_colour;
  logic        status_clear;
  logic        cal_write;
  logic        map_write;

  oxi_apb u_apb (
    .pclk                (pclk),
    .apb_rst_n           (apb_reset_n),
    .core_ready          (core_ready),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .apb_ready           (apb_ready),
    .scan_en             (scan_en),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .threshold           (threshold),
    .status              (status),
    .running             (running),
    .cal_read_code       (cal_read_code),
    .map_read_colour     (map_read_colour)
  );

  assign status_clear = register_write & (register_address == 12'h000);
  assign cal_write    = register_write & (register_address[11:10] == 2'b01);
  assign map_write    = register_write & (register_address[11:8] == 4'h8);

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic [2:0]  frame_phase_next;
  logic        nb_write;
  logic [4:0]  nb_write_slot;
  logic [6:0]  nb_write_word;
  logic [63:0] nb_write_data;
  logic        wl_write;
  logic [4:0]  wl_write_slot;
  logic [6:0]  wl_write_word;
  logic [63:0] green_write_data;
  logic [63:0] ratio_write_data;
  logic        search_row_start;
  logic [6:0]  search_block_row;
  logic        ratio_row_start;
  logic [9:0]  ratio_row;
  logic [4:0]  ratio_row_slot;
  logic        output_start;
  logic        field_parity;
  logic        kill_current;
  logic        kill_previous;

  oxi_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .s_nb_tvalid       (s_nb_tvalid),
    .s_nb_tuser        (s_nb_tuser),
    .s_nb_tlast        (s_nb_tlast),
    .s_nb_tdata        (s_nb_tdata),
    .s_wl_tvalid       (s_wl_tvalid),
    .s_wl_tuser        (s_wl_tuser),
    .s_wl_tlast        (s_wl_tlast),
    .s_wl_tdata        (s_wl_tdata),
    .frame_phase_next  (frame_phase_next),
    .nb_write          (nb_write),
    .nb_write_slot     (nb_write_slot),
    .nb_write_word     (nb_write_word),
    .nb_write_data     (nb_write_data),
    .wl_write          (wl_write),
    .wl_write_slot     (wl_write_slot),
    .wl_write_word     (wl_write_word),
    .green_write_data  (green_write_data),
    .ratio_write_data  (ratio_write_data),
    .search_row_start  (search_row_start),
    .search_block_row  (search_block_row),
    .ratio_row_start   (ratio_row_start),
    .ratio_row         (ratio_row),
    .ratio_row_slot    (ratio_row_slot),
    .output_start      (output_start),
    .field_parity      (field_parity),
    .kill_current      (kill_current),
    .kill_previous     (kill_previous),
    .status_clear      (status_clear),
    .status_clear_mask (register_write_data[4:0]),
    .status            (status),
    .running           (running)
  );

  // --------------------------------------------------------------------------
  // Motion search
  // --------------------------------------------------------------------------

  logic              green_slot;
  logic              green_read;
  logic [4:0]        green_row_slot;
  logic [6:0]        green_word;
  logic              green_valid;
  logic [63:0]       green_data;
  logic              nb_slot;
  logic              nb_read;
  logic [4:0]        nb_row_slot;
  logic [6:0]        nb_word;
  logic              nb_valid;
  logic [63:0]       nb_data;
  logic              vector_valid;
  logic [6:0]        vector_block_x;
  logic [6:0]        vector_block_row;
  logic signed [5:0] vector_dx;
  logic signed [4:0] vector_dy;
  logic [13:0]       vector_sad;

  oxi_search #(
    .LANES (LANES)
  ) u_search (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .row_start        (search_row_start),
    .block_row        (search_block_row),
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

  // --------------------------------------------------------------------------
  // Bands
  // --------------------------------------------------------------------------

  logic        ratio_nb_read;
  logic        ratio_nb_vector;
  logic [4:0]  ratio_nb_slot;
  logic [6:0]  ratio_nb_word;
  logic        ratio_wl_read;
  logic [4:0]  ratio_wl_slot;
  logic [6:0]  ratio_wl_word;
  logic [63:0] nb_return;
  logic [63:0] green_return;
  logic [63:0] ratio_return;
  logic        ratio_band_slot;
  logic        ratio_band_valid;
  logic [63:0] ratio_band_data;

  oxi_band #(
    .SRAMS         (3),
    .LOADER_PHASES (8'b1111_0000),
    .VECTOR_STORE  (1'b1)
  ) u_nb_band (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .frame_phase_next (frame_phase_next),
    .write_request    (nb_write),
    .write_slot       (nb_write_slot),
    .write_word       (nb_write_word),
    .write_data       (nb_write_data),
    .ratio_read       (ratio_nb_read),
    .ratio_vector     (ratio_nb_vector),
    .ratio_slot       (ratio_nb_slot),
    .ratio_word       (ratio_nb_word),
    .ratio_data       (nb_return),
    .vector_valid     (vector_valid),
    .vector_block_x   (vector_block_x),
    .vector_block_row (vector_block_row),
    .vector_offset    ({vector_dx, vector_dy}),
    .loader_slot      (nb_slot),
    .loader_read      (nb_read),
    .loader_row_slot  (nb_row_slot),
    .loader_word      (nb_word),
    .loader_valid     (nb_valid),
    .loader_data      (nb_data)
  );

  oxi_band #(
    .SRAMS         (4),
    .LOADER_PHASES (8'b1111_1000),
    .VECTOR_STORE  (1'b0)
  ) u_green_band (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .frame_phase_next (frame_phase_next),
    .write_request    (wl_write),
    .write_slot       (wl_write_slot),
    .write_word       (wl_write_word),
    .write_data       (green_write_data),
    .ratio_read       (ratio_wl_read),
    .ratio_vector     (1'b0),
    .ratio_slot       (ratio_wl_slot),
    .ratio_word       (ratio_wl_word),
    .ratio_data       (green_return),
    .vector_valid     (1'b0),
    .vector_block_x   (7'd0),
    .vector_block_row (7'd0),
    .vector_offset    (11'd0),
    .loader_slot      (green_slot),
    .loader_read      (green_read),
    .loader_row_slot  (green_row_slot),
    .loader_word      (green_word),
    .loader_valid     (green_valid),
    .loader_data      (green_data)
  );

  oxi_band #(
    .SRAMS         (4),
    .LOADER_PHASES (8'b0000_0000),
    .VECTOR_STORE  (1'b0)
  ) u_ratio_band (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .frame_phase_next (frame_phase_next),
    .write_request    (wl_write),
    .write_slot       (wl_write_slot),
    .write_word       (wl_write_word),
    .write_data       (ratio_write_data),
    .ratio_read       (ratio_wl_read),
    .ratio_vector     (1'b0),
    .ratio_slot       (ratio_wl_slot),
    .ratio_word       (ratio_wl_word),
    .ratio_data       (ratio_return),
    .vector_valid     (1'b0),
    .vector_block_x   (7'd0),
    .vector_block_row (7'd0),
    .vector_offset    (11'd0),
    .loader_slot      (ratio_band_slot),
    .loader_read      (1'b0),
    .loader_row_slot  (5'd0),
    .loader_word      (7'd0),
    .loader_valid     (ratio_band_valid),
    .loader_data      (ratio_band_data)
  );

  // --------------------------------------------------------------------------
  // Ratio path and calibration
  // --------------------------------------------------------------------------

  logic        ratio_start_far;
  logic [14:0] ratio_row_far;
  logic [63:0] nb_return_far;
  logic [63:0] green_return_far;
  logic [63:0] ratio_return_far;
  logic [3:0]  cal_row;
  logic [3:0]  cal_column;
  logic [6:0]  cal_code_00;
  logic [6:0]  cal_code_10;
  logic [6:0]  cal_code_01;
  logic [6:0]  cal_code_11;
  logic        pixel_valid;
  logic [7:0]  pixel;
  logic        pixel_first_column;
  logic        pixel_first_row;
  logic        pixel_last_row;

  // Middle registers of the cross-die buses
  oxi_pipe #(
    .WIDTH (1),
    .RESET (1'b1)
  ) u_ratio_start_pipe (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (ratio_row_start),
    .data_out (ratio_start_far)
  );

  oxi_pipe #(
    .WIDTH (15)
  ) u_ratio_row_pipe (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  ({ratio_row_slot, ratio_row}),
    .data_out (ratio_row_far)
  );

  oxi_pipe #(
    .WIDTH (64)
  ) u_nb_return_pipe (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (nb_return),
    .data_out (nb_return_far)
  );

  oxi_pipe #(
    .WIDTH (64)
  ) u_green_return_pipe (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (green_return),
    .data_out (green_return_far)
  );

  oxi_pipe #(
    .WIDTH (64)
  ) u_ratio_return_pipe (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (ratio_return),
    .data_out (ratio_return_far)
  );

  oxi_ratio u_ratio (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .row_start          (ratio_start_far),
    .row                (ratio_row_far[9:0]),
    .row_slot           (ratio_row_far[14:10]),
    .nb_read            (ratio_nb_read),
    .nb_vector          (ratio_nb_vector),
    .nb_slot            (ratio_nb_slot),
    .nb_word            (ratio_nb_word),
    .nb_data            (nb_return_far),
    .wl_read            (ratio_wl_read),
    .wl_slot            (ratio_wl_slot),
    .wl_word            (ratio_wl_word),
    .green_data         (green_return_far),
    .ratio_data         (ratio_return_far),
    .cal_row            (cal_row),
    .cal_column         (cal_column),
    .cal_code_00        (cal_code_00),
    .cal_code_10        (cal_code_10),
    .cal_code_01        (cal_code_01),
    .cal_code_11        (cal_code_11),
    .pixel_valid        (pixel_valid),
    .pixel              (pixel),
    .pixel_first_column (pixel_first_column),
    .pixel_first_row    (pixel_first_row),
    .pixel_last_row     (pixel_last_row)
  );

  oxi_calibration u_calibration (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .row         (cal_row),
    .column      (cal_column),
    .code_00     (cal_code_00),
    .code_10     (cal_code_10),
    .code_01     (cal_code_01),
    .code_11     (cal_code_11),
    .write       (cal_write),
    .write_index (register_address[9:2]),
    .write_code  (register_write_data[6:0]),
    .read_index  (register_address[9:2]),
    .read_code   (cal_read_code)
  );

  // --------------------------------------------------------------------------
  // Smoother
  // --------------------------------------------------------------------------

  logic [3:0] pixel_tags_far;
  logic [7:0] pixel_far;
  logic [7:0] smoothed;
  logic [7:0] smoothed_far;

  oxi_pipe #(
    .WIDTH (4),
    .RESET (1'b1)
  ) u_pixel_tag_pipe (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  ({pixel_valid, pixel_first_column, pixel_first_row, pixel_last_row}),
    .data_out (pixel_tags_far)
  );

  oxi_pipe #(
    .WIDTH (8)
  ) u_pixel_pipe (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (pixel),
    .data_out (pixel_far)
  );

  oxi_smooth u_smooth (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .pixel_valid        (pixel_tags_far[3]),
    .pixel              (pixel_far),
    .pixel_first_column (pixel_tags_far[2]),
    .pixel_first_row    (pixel_tags_far[1]),
    .pixel_last_row     (pixel_tags_far[0]),
    .smoothed           (smoothed)
  );

  oxi_pipe #(
    .WIDTH (8)
  ) u_smoothed_pipe (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (smoothed),
    .data_out (smoothed_far)
  );

  // --------------------------------------------------------------------------
  // Colour map and egress
  // --------------------------------------------------------------------------

  logic [3:0]  field_state_far;
  logic [1:0]  alpha_bank;
  logic [6:0]  alpha_column;
  logic        kill_row;
  logic [23:0] colour;
  logic        alpha;

  oxi_pipe #(
    .WIDTH (4),
    .RESET (1'b1)
  ) u_field_state_pipe (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  ({output_start, field_parity, kill_current, kill_previous}),
    .data_out (field_state_far)
  );

  oxi_colour_map u_colour_map (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .smoothed         (smoothed_far),
    .alpha_bank       (alpha_bank),
    .alpha_column     (alpha_column),
    .kill_row         (kill_row),
    .colour           (colour),
    .alpha            (alpha),
    .vector_valid     (vector_valid),
    .vector_block_x   (vector_block_x),
    .vector_block_row (vector_block_row),
    .vector_sad       (vector_sad),
    .threshold        (threshold),
    .write            (map_write),
    .write_index      (register_address[7:2]),
    .write_colour     (register_write_data[23:0]),
    .read_index       (register_address[7:2]),
    .read_colour      (map_read_colour)
  );

  oxi_egress u_egress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .start         (field_state_far[3]),
    .field_parity  (field_state_far[2]),
    .kill_current  (field_state_far[1]),
    .kill_previous (field_state_far[0]),
    .alpha_bank    (alpha_bank),
    .alpha_column  (alpha_column),
    .kill_row      (kill_row),
    .colour        (colour),
    .alpha         (alpha),
    .m_ov_tvalid   (m_ov_tvalid),
    .m_ov_tuser    (m_ov_tuser),
    .m_ov_tlast    (m_ov_tlast),
    .m_ov_tdata    (m_ov_tdata)
  );

endmodule
