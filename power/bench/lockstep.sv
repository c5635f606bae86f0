// ============================================================================
// lockstep.sv
// Release 1.6 beside revision 1.7, compared every cycle
// ============================================================================

// Bound into darling_oxi, so any bench that instantiates the design runs
// release 1.6 on the same inputs. Release 1.6's modules carry the prefix
// v16_, which lockstep_prefix.py adds at build time. The first difference
// at a port, or at a register that revision 1.7 gates exactly, stops the run.

`define LOCKSTEP_SAME(name) \
  if ((name) !== (u_reference.name)) \
    report_difference(`"name`", 64'(name), 64'(u_reference.name));

module power_lockstep (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        pclk,
  input logic        presetn,
  input logic        s_nb_tvalid,
  input logic        s_nb_tuser,
  input logic        s_nb_tlast,
  input logic [9:0]  s_nb_tdata,
  input logic        s_wl_tvalid,
  input logic        s_wl_tuser,
  input logic        s_wl_tlast,
  input logic [19:0] s_wl_tdata,
  input logic        m_ov_tvalid,
  input logic        m_ov_tuser,
  input logic        m_ov_tlast,
  input logic [31:0] m_ov_tdata,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic        scan_en,
  input logic        scan_mode,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out
);

  // ==========================================================================
  // Release 1.6
  // ==========================================================================

  logic        reference_tvalid;
  logic        reference_tuser;
  logic        reference_tlast;
  logic [31:0] reference_tdata;
  logic [31:0] reference_prdata;
  logic        reference_pready;
  logic        reference_pslverr;
  logic [15:0] reference_scan_out;

  v16_darling_oxi u_reference (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .s_nb_tvalid (s_nb_tvalid),
    .s_nb_tuser  (s_nb_tuser),
    .s_nb_tlast  (s_nb_tlast),
    .s_nb_tdata  (s_nb_tdata),
    .s_wl_tvalid (s_wl_tvalid),
    .s_wl_tuser  (s_wl_tuser),
    .s_wl_tlast  (s_wl_tlast),
    .s_wl_tdata  (s_wl_tdata),
    .m_ov_tvalid (reference_tvalid),
    .m_ov_tuser  (reference_tuser),
    .m_ov_tlast  (reference_tlast),
    .m_ov_tdata  (reference_tdata),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (reference_prdata),
    .apb_pready  (reference_pready),
    .apb_pslverr (reference_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (reference_scan_out)
  );

  // ==========================================================================
  // Comparison state
  // ==========================================================================

  // Both copies start from the bench's initial values. A run with random
  // initial values gives each copy its own, so there the registers without
  // a reset are compared only once they hold a loaded value.
  bit          core_reset_seen  = 1'b0;
  bit          apb_reset_seen   = 1'b0;
  bit          random_start     = 1'b0;
  bit          failed           = 1'b0;
  longint      port_samples     = 0;
  longint      register_samples = 0;

  initial random_start = $test$plusargs("verilator+rand+reset+1") || $test$plusargs("verilator+rand+reset+2");

  // A reset counts as seen at a rising edge of its own clock while it is
  // low. A bench may hold a reset low from time zero, where no falling edge
  // clears a register of random start value, and that clock edge is then
  // the first at which both copies are cleared.
  always @(posedge core_clk) if (core_rst_n === 1'b0) core_reset_seen = 1'b1;
  always @(posedge pclk)     if (presetn === 1'b0)    apb_reset_seen  = 1'b1;

  function automatic void report_difference(input string name, input logic [63:0] revised,
                                            input logic [63:0] released);
    if (!failed)
      $display("LOCKSTEP FAIL at %0t: %s is %h in revision 1.7 and %h in release 1.6", $time, name,
               revised, released);
    failed = 1'b1;
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Every output changes at a clock edge or with a reset, so a sample at
  // each falling edge of either clock sees every value it takes
  task automatic compare_ports();
    if (!(core_reset_seen && apb_reset_seen))
      return;
    port_samples++;
    if (m_ov_tvalid !== reference_tvalid)
      report_difference("m_ov_tvalid", 64'(m_ov_tvalid), 64'(reference_tvalid));
    if (m_ov_tuser !== reference_tuser)
      report_difference("m_ov_tuser", 64'(m_ov_tuser), 64'(reference_tuser));
    if (m_ov_tlast !== reference_tlast)
      report_difference("m_ov_tlast", 64'(m_ov_tlast), 64'(reference_tlast));
    if (m_ov_tdata !== reference_tdata)
      report_difference("m_ov_tdata", 64'(m_ov_tdata), 64'(reference_tdata));
    if (apb_prdata !== reference_prdata)
      report_difference("apb_prdata", 64'(apb_prdata), 64'(reference_prdata));
    if (apb_pready !== reference_pready)
      report_difference("apb_pready", 64'(apb_pready), 64'(reference_pready));
    if (apb_pslverr !== reference_pslverr)
      report_difference("apb_pslverr", 64'(apb_pslverr), 64'(reference_pslverr));
    if (scan_out !== reference_scan_out)
      report_difference("scan_out", 64'(scan_out), 64'(reference_scan_out));
  endtask

  // ==========================================================================
  // Exactly gated registers
  // ==========================================================================

  task automatic compare_registers();
    if (!core_reset_seen)
      return;
    register_samples++;

    // Memory test sequencer
    `LOCKSTEP_SAME(u_mbist.busy_q)
    `LOCKSTEP_SAME(u_mbist.done_q)
    `LOCKSTEP_SAME(u_mbist.passed_q)
    `LOCKSTEP_SAME(u_mbist.hold_q)
    `LOCKSTEP_SAME(u_mbist.slot_q)
    `LOCKSTEP_SAME(u_mbist.fail_q)
    `LOCKSTEP_SAME(u_mbist.first_valid_q)
    `LOCKSTEP_SAME(u_mbist.first_memory_q)
    `LOCKSTEP_SAME(u_mbist.first_port_q)
    `LOCKSTEP_SAME(u_mbist.first_address_q)
    `LOCKSTEP_SAME(u_mbist.accessing_q)
    `LOCKSTEP_SAME(u_mbist.pass_q)
    `LOCKSTEP_SAME(u_mbist.element_q)
    `LOCKSTEP_SAME(u_mbist.word_q)
    `LOCKSTEP_SAME(u_mbist.second_q)
    `LOCKSTEP_SAME(u_mbist.command_control)

    // Command stages and result stages
    `LOCKSTEP_SAME(u_mbist_centre_command.control_out)
    `LOCKSTEP_SAME(u_mbist_west_command.control_out)
    `LOCKSTEP_SAME(u_mbist_north_command.control_out)
    `LOCKSTEP_SAME(u_mbist_south_command.control_out)
    `LOCKSTEP_SAME(u_mbist_east_command.control_out)
    `LOCKSTEP_SAME(u_mbist_line_command.control_out)
    `LOCKSTEP_SAME(u_mbist_west_result.fail_out)
    `LOCKSTEP_SAME(u_mbist_north_result.fail_out)
    `LOCKSTEP_SAME(u_mbist_south_result.fail_out)
    `LOCKSTEP_SAME(u_mbist_east_result.fail_out)
    `LOCKSTEP_SAME(u_mbist_line_result.fail_out)
    `LOCKSTEP_SAME(u_mbist_centre_result.fail_out)

    // Collars
    `LOCKSTEP_SAME(u_nb_band.g_sram[0].u_collar.bist_enable)
    `LOCKSTEP_SAME(u_nb_band.g_sram[0].u_collar.bist_memory_enable)
    `LOCKSTEP_SAME(u_nb_band.g_sram[0].u_collar.bist_write)
    `LOCKSTEP_SAME(u_nb_band.g_sram[0].u_collar.bist_read)
    `LOCKSTEP_SAME(u_nb_band.g_sram[0].u_collar.read_1)
    `LOCKSTEP_SAME(u_nb_band.g_sram[0].u_collar.read_2)
    `LOCKSTEP_SAME(u_nb_band.g_sram[0].u_collar.fail)
    `LOCKSTEP_SAME(u_nb_band.g_sram[1].u_collar.bist_enable)
    `LOCKSTEP_SAME(u_nb_band.g_sram[1].u_collar.bist_memory_enable)
    `LOCKSTEP_SAME(u_nb_band.g_sram[1].u_collar.bist_write)
    `LOCKSTEP_SAME(u_nb_band.g_sram[1].u_collar.bist_read)
    `LOCKSTEP_SAME(u_nb_band.g_sram[1].u_collar.read_1)
    `LOCKSTEP_SAME(u_nb_band.g_sram[1].u_collar.read_2)
    `LOCKSTEP_SAME(u_nb_band.g_sram[1].u_collar.fail)
    `LOCKSTEP_SAME(u_nb_band.g_sram[2].u_collar.bist_enable)
    `LOCKSTEP_SAME(u_nb_band.g_sram[2].u_collar.bist_memory_enable)
    `LOCKSTEP_SAME(u_nb_band.g_sram[2].u_collar.bist_write)
    `LOCKSTEP_SAME(u_nb_band.g_sram[2].u_collar.bist_read)
    `LOCKSTEP_SAME(u_nb_band.g_sram[2].u_collar.read_1)
    `LOCKSTEP_SAME(u_nb_band.g_sram[2].u_collar.read_2)
    `LOCKSTEP_SAME(u_nb_band.g_sram[2].u_collar.fail)
    `LOCKSTEP_SAME(u_green_band.g_sram[0].u_collar.bist_enable)
    `LOCKSTEP_SAME(u_green_band.g_sram[0].u_collar.bist_memory_enable)
    `LOCKSTEP_SAME(u_green_band.g_sram[0].u_collar.bist_write)
    `LOCKSTEP_SAME(u_green_band.g_sram[0].u_collar.bist_read)
    `LOCKSTEP_SAME(u_green_band.g_sram[0].u_collar.read_1)
    `LOCKSTEP_SAME(u_green_band.g_sram[0].u_collar.read_2)
    `LOCKSTEP_SAME(u_green_band.g_sram[0].u_collar.fail)
    `LOCKSTEP_SAME(u_green_band.g_sram[1].u_collar.bist_enable)
    `LOCKSTEP_SAME(u_green_band.g_sram[1].u_collar.bist_memory_enable)
    `LOCKSTEP_SAME(u_green_band.g_sram[1].u_collar.bist_write)
    `LOCKSTEP_SAME(u_green_band.g_sram[1].u_collar.bist_read)
    `LOCKSTEP_SAME(u_green_band.g_sram[1].u_collar.read_1)
    `LOCKSTEP_SAME(u_green_band.g_sram[1].u_collar.read_2)
    `LOCKSTEP_SAME(u_green_band.g_sram[1].u_collar.fail)
    `LOCKSTEP_SAME(u_green_band.g_sram[2].u_collar.bist_enable)
    `LOCKSTEP_SAME(u_green_band.g_sram[2].u_collar.bist_memory_enable)
    `LOCKSTEP_SAME(u_green_band.g_sram[2].u_collar.bist_write)
    `LOCKSTEP_SAME(u_green_band.g_sram[2].u_collar.bist_read)
    `LOCKSTEP_SAME(u_green_band.g_sram[2].u_collar.read_1)
    `LOCKSTEP_SAME(u_green_band.g_sram[2].u_collar.read_2)
    `LOCKSTEP_SAME(u_green_band.g_sram[2].u_collar.fail)
    `LOCKSTEP_SAME(u_green_band.g_sram[3].u_collar.bist_enable)
    `LOCKSTEP_SAME(u_green_band.g_sram[3].u_collar.bist_memory_enable)
    `LOCKSTEP_SAME(u_green_band.g_sram[3].u_collar.bist_write)
    `LOCKSTEP_SAME(u_green_band.g_sram[3].u_collar.bist_read)
    `LOCKSTEP_SAME(u_green_band.g_sram[3].u_collar.read_1)
    `LOCKSTEP_SAME(u_green_band.g_sram[3].u_collar.read_2)
    `LOCKSTEP_SAME(u_green_band.g_sram[3].u_collar.fail)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[0].u_collar.bist_enable)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[0].u_collar.bist_memory_enable)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[0].u_collar.bist_write)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[0].u_collar.bist_read)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[0].u_collar.read_1)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[0].u_collar.read_2)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[0].u_collar.fail)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[1].u_collar.bist_enable)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[1].u_collar.bist_memory_enable)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[1].u_collar.bist_write)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[1].u_collar.bist_read)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[1].u_collar.read_1)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[1].u_collar.read_2)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[1].u_collar.fail)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[2].u_collar.bist_enable)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[2].u_collar.bist_memory_enable)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[2].u_collar.bist_write)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[2].u_collar.bist_read)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[2].u_collar.read_1)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[2].u_collar.read_2)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[2].u_collar.fail)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[3].u_collar.bist_enable)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[3].u_collar.bist_memory_enable)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[3].u_collar.bist_write)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[3].u_collar.bist_read)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[3].u_collar.read_1)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[3].u_collar.read_2)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[3].u_collar.fail)
    `LOCKSTEP_SAME(u_smooth.u_collar.bist_enable)
    `LOCKSTEP_SAME(u_smooth.u_collar.bist_a_memory_enable)
    `LOCKSTEP_SAME(u_smooth.u_collar.bist_a_write)
    `LOCKSTEP_SAME(u_smooth.u_collar.bist_a_read)
    `LOCKSTEP_SAME(u_smooth.u_collar.bist_b_memory_enable)
    `LOCKSTEP_SAME(u_smooth.u_collar.bist_b_write)
    `LOCKSTEP_SAME(u_smooth.u_collar.read_1)
    `LOCKSTEP_SAME(u_smooth.u_collar.read_2)
    `LOCKSTEP_SAME(u_smooth.u_collar.fail)

    // Search sequencing
    `LOCKSTEP_SAME(u_search.u_control.busy)
    `LOCKSTEP_SAME(u_search.u_control.opening)
    `LOCKSTEP_SAME(u_search.u_control.block_row_q)
    `LOCKSTEP_SAME(u_search.u_control.nb_slot_base)
    `LOCKSTEP_SAME(u_search.u_control.preloading)
    `LOCKSTEP_SAME(u_search.u_control.running)
    `LOCKSTEP_SAME(u_search.u_control.block_x)
    `LOCKSTEP_SAME(u_search.u_control.offset)
    `LOCKSTEP_SAME(u_search.u_control.phase)
    `LOCKSTEP_SAME(u_search.u_control.green_pending)
    `LOCKSTEP_SAME(u_search.u_control.green_request_row)
    `LOCKSTEP_SAME(u_search.u_control.green_row_slot)
    `LOCKSTEP_SAME(u_search.u_control.fill_column)
    `LOCKSTEP_SAME(u_search.u_control.fill_rotated)
    `LOCKSTEP_SAME(u_search.u_control.green_word)
    `LOCKSTEP_SAME(u_search.u_control.replicate_low)
    `LOCKSTEP_SAME(u_search.u_control.replicate_high)
    `LOCKSTEP_SAME(u_search.u_control.green_return_row)
    `LOCKSTEP_SAME(u_search.u_control.strip_full)
    `LOCKSTEP_SAME(u_search.u_control.nb_pending)
    `LOCKSTEP_SAME(u_search.u_control.nb_request_row)
    `LOCKSTEP_SAME(u_search.u_control.nb_row_slot)
    `LOCKSTEP_SAME(u_search.u_control.nb_word)
    `LOCKSTEP_SAME(u_search.u_control.nb_return_row)
    `LOCKSTEP_SAME(u_search.u_control.staging_full)
    `LOCKSTEP_SAME(u_search.u_control.running_delay)
    `LOCKSTEP_SAME(u_search.u_control.first_phase_delay)
    `LOCKSTEP_SAME(u_search.u_control.result_delay)
    `LOCKSTEP_SAME(u_search.u_control.last_offset_delay)
    `LOCKSTEP_SAME(u_search.u_control.odd_delay)
    `LOCKSTEP_SAME(u_search.u_control.vector_count)

    // Video path
    `LOCKSTEP_SAME(u_search.u_min_select.vector_dx)
    `LOCKSTEP_SAME(u_search.u_min_select.vector_dy)
    `LOCKSTEP_SAME(u_search.u_min_select.vector_sad)
    `LOCKSTEP_SAME(u_ratio.active_q)
    `LOCKSTEP_SAME(u_ratio.phase_q)
    `LOCKSTEP_SAME(u_ratio.frame_q)
    `LOCKSTEP_SAME(u_ratio.row_q)
    `LOCKSTEP_SAME(u_ratio.row_slot_q)
    `LOCKSTEP_SAME(u_ratio.group_q)
    `LOCKSTEP_SAME(u_ratio.field_q)
    `LOCKSTEP_SAME(u_smooth.column_q)
    `LOCKSTEP_SAME(u_smooth.valid_1)
    `LOCKSTEP_SAME(u_smooth.valid_2)
    `LOCKSTEP_SAME(u_smooth.valid_3)
    `LOCKSTEP_SAME(u_smooth.valid_4)
    `LOCKSTEP_SAME(u_smooth.first_column_1)
    `LOCKSTEP_SAME(u_smooth.first_column_2)
    `LOCKSTEP_SAME(u_smooth.first_column_3)
    `LOCKSTEP_SAME(u_smooth.first_column_4)
    `LOCKSTEP_SAME(u_smooth.tail_q)
    `LOCKSTEP_SAME(u_smooth.tail_active_q)
    `LOCKSTEP_SAME(u_apb.threshold_q)
    `LOCKSTEP_SAME(u_apb.blank_q)
    `LOCKSTEP_SAME(u_colour_map.field_count_q)
    `LOCKSTEP_SAME(u_colour_map.motion_q)

    // Registers without a reset
    if (random_start)
      return;
    `LOCKSTEP_SAME(u_search.u_min_select.previous_dy)
    `LOCKSTEP_SAME(u_search.u_min_select.best_sad)
    `LOCKSTEP_SAME(u_search.u_min_select.best_lane)
    `LOCKSTEP_SAME(u_search.u_min_select.best_dy)
    `LOCKSTEP_SAME(u_ratio.dx_q)
    `LOCKSTEP_SAME(u_ratio.dy_q)
    `LOCKSTEP_SAME(u_smooth.vertical_q)
    `LOCKSTEP_SAME(u_apb.core_write_q)
    `LOCKSTEP_SAME(u_apb.core_address_q)
    `LOCKSTEP_SAME(u_apb.core_data_q)
    `LOCKSTEP_SAME(u_nb_band.g_sram[0].u_collar.fail_address)
    `LOCKSTEP_SAME(u_nb_band.g_sram[1].u_collar.fail_address)
    `LOCKSTEP_SAME(u_nb_band.g_sram[2].u_collar.fail_address)
    `LOCKSTEP_SAME(u_green_band.g_sram[0].u_collar.fail_address)
    `LOCKSTEP_SAME(u_green_band.g_sram[1].u_collar.fail_address)
    `LOCKSTEP_SAME(u_green_band.g_sram[2].u_collar.fail_address)
    `LOCKSTEP_SAME(u_green_band.g_sram[3].u_collar.fail_address)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[0].u_collar.fail_address)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[1].u_collar.fail_address)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[2].u_collar.fail_address)
    `LOCKSTEP_SAME(u_ratio_band.g_sram[3].u_collar.fail_address)
    `LOCKSTEP_SAME(u_smooth.u_collar.fail_address)
  endtask

  // ==========================================================================
  // Sampling and verdict
  // ==========================================================================

  always @(negedge core_clk) begin
    compare_ports();
    compare_registers();
    if (failed)
      $error("lockstep: revision 1.7 differs from release 1.6");
  end

  always @(negedge pclk) begin
    compare_ports();
    if (failed)
      $error("lockstep: revision 1.7 differs from release 1.6");
  end

  final begin
    if (!failed && port_samples > 0 && register_samples > 0)
      $display("LOCKSTEP PASS %0d port samples, %0d register samples", port_samples, register_samples);
    else if (!failed)
      $display("LOCKSTEP FAIL nothing was compared");
  end

endmodule

bind darling_oxi power_lockstep u_lockstep (
  .core_clk    (core_clk),
  .core_rst_n  (core_rst_n),
  .pclk        (pclk),
  .presetn     (presetn),
  .s_nb_tvalid (s_nb_tvalid),
  .s_nb_tuser  (s_nb_tuser),
  .s_nb_tlast  (s_nb_tlast),
  .s_nb_tdata  (s_nb_tdata),
  .s_wl_tvalid (s_wl_tvalid),
  .s_wl_tuser  (s_wl_tuser),
  .s_wl_tlast  (s_wl_tlast),
  .s_wl_tdata  (s_wl_tdata),
  .m_ov_tvalid (m_ov_tvalid),
  .m_ov_tuser  (m_ov_tuser),
  .m_ov_tlast  (m_ov_tlast),
  .m_ov_tdata  (m_ov_tdata),
  .apb_psel    (apb_psel),
  .apb_penable (apb_penable),
  .apb_pwrite  (apb_pwrite),
  .apb_paddr   (apb_paddr),
  .apb_pwdata  (apb_pwdata),
  .apb_prdata  (apb_prdata),
  .apb_pready  (apb_pready),
  .apb_pslverr (apb_pslverr),
  .scan_en     (scan_en),
  .scan_mode   (scan_mode),
  .scan_in     (scan_in),
  .scan_out    (scan_out)
);
