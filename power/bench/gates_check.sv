// ============================================================================
// gates_check.sv
// Assertions and duty counts of revision 1.7's clock gates
// ============================================================================

// Bound into darling_oxi and compiled with the locked testbench as extra
// files. Each new gate gets a duty count and a check that it stays shut
// where the power plan says it is off, so a gate whose enable is tied high
// fails a run although the function is unchanged. Gates that must be exact
// also get the check that their registers cannot change while they are shut.

// ============================================================================
// Duty of one gate
// ============================================================================

module power_gate_duty #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic counting,
  input logic enable
);

  longint cycles = 0;
  longint opened = 0;

  always @(posedge clk) begin
    if (counting) begin
      cycles++;
      if (enable)
        opened++;
    end
  end

  final
    $display("GATE %s open %0d of %0d cycles", NAME, opened, cycles);

endmodule

// ============================================================================
// Gates of darling_oxi
// ============================================================================

`define GATE_DUTY(label, gate) \
  power_gate_duty #(.NAME(`"gate`")) label (.clk(clk), .counting(reset_n), .enable(gate.enable));

module power_gate_check (
  input logic clk,
  input logic reset_n,
  input logic wl_valid
);

  // --------------------------------------------------------------------------
  // Duty counts
  // --------------------------------------------------------------------------

  // Memory test
  `GATE_DUTY(u_duty_sequencer,   u_mbist.u_test_gate)
  `GATE_DUTY(u_duty_centre_cmd,  u_mbist_centre_command.u_stage_gate)
  `GATE_DUTY(u_duty_west_cmd,    u_mbist_west_command.u_stage_gate)
  `GATE_DUTY(u_duty_north_cmd,   u_mbist_north_command.u_stage_gate)
  `GATE_DUTY(u_duty_south_cmd,   u_mbist_south_command.u_stage_gate)
  `GATE_DUTY(u_duty_east_cmd,    u_mbist_east_command.u_stage_gate)
  `GATE_DUTY(u_duty_line_cmd,    u_mbist_line_command.u_stage_gate)
  `GATE_DUTY(u_duty_west_res,    u_mbist_west_result.u_gather_gate)
  `GATE_DUTY(u_duty_north_res,   u_mbist_north_result.u_gather_gate)
  `GATE_DUTY(u_duty_south_res,   u_mbist_south_result.u_gather_gate)
  `GATE_DUTY(u_duty_east_res,    u_mbist_east_result.u_gather_gate)
  `GATE_DUTY(u_duty_line_res,    u_mbist_line_result.u_gather_gate)
  `GATE_DUTY(u_duty_centre_res,  u_mbist_centre_result.u_gather_gate)
  `GATE_DUTY(u_duty_collar_nb0,  u_nb_band.g_sram[0].u_collar.u_test_gate)
  `GATE_DUTY(u_duty_collar_nb1,  u_nb_band.g_sram[1].u_collar.u_test_gate)
  `GATE_DUTY(u_duty_collar_nb2,  u_nb_band.g_sram[2].u_collar.u_test_gate)
  `GATE_DUTY(u_duty_collar_g0,   u_green_band.g_sram[0].u_collar.u_test_gate)
  `GATE_DUTY(u_duty_collar_g1,   u_green_band.g_sram[1].u_collar.u_test_gate)
  `GATE_DUTY(u_duty_collar_g2,   u_green_band.g_sram[2].u_collar.u_test_gate)
  `GATE_DUTY(u_duty_collar_g3,   u_green_band.g_sram[3].u_collar.u_test_gate)
  `GATE_DUTY(u_duty_collar_r0,   u_ratio_band.g_sram[0].u_collar.u_test_gate)
  `GATE_DUTY(u_duty_collar_r1,   u_ratio_band.g_sram[1].u_collar.u_test_gate)
  `GATE_DUTY(u_duty_collar_r2,   u_ratio_band.g_sram[2].u_collar.u_test_gate)
  `GATE_DUTY(u_duty_collar_r3,   u_ratio_band.g_sram[3].u_collar.u_test_gate)
  `GATE_DUTY(u_duty_collar_ls,   u_smooth.u_collar.u_test_gate)

  // Motion search
  `GATE_DUTY(u_duty_control,     u_search.u_control.u_control_gate)
  `GATE_DUTY(u_duty_stage_one,   u_search.u_min_select.u_stage_one_gate)
  `GATE_DUTY(u_duty_stage_two,   u_search.u_min_select.u_stage_two_gate)
  `GATE_DUTY(u_duty_stage_three, u_search.u_min_select.u_stage_three_gate)
  `GATE_DUTY(u_duty_best,        u_search.u_min_select.u_best_gate)
  `GATE_DUTY(u_duty_vector,      u_search.u_min_select.u_vector_gate)

  // Bands
  `GATE_DUTY(u_duty_pins_nb0,    u_nb_band.g_sram[0].u_pin_gate)
  `GATE_DUTY(u_duty_pins_nb1,    u_nb_band.g_sram[1].u_pin_gate)
  `GATE_DUTY(u_duty_pins_nb2,    u_nb_band.g_sram[2].u_pin_gate)
  `GATE_DUTY(u_duty_pins_g0,     u_green_band.g_sram[0].u_pin_gate)
  `GATE_DUTY(u_duty_pins_g1,     u_green_band.g_sram[1].u_pin_gate)
  `GATE_DUTY(u_duty_pins_g2,     u_green_band.g_sram[2].u_pin_gate)
  `GATE_DUTY(u_duty_pins_g3,     u_green_band.g_sram[3].u_pin_gate)
  `GATE_DUTY(u_duty_pins_r0,     u_ratio_band.g_sram[0].u_pin_gate)
  `GATE_DUTY(u_duty_pins_r1,     u_ratio_band.g_sram[1].u_pin_gate)
  `GATE_DUTY(u_duty_pins_r2,     u_ratio_band.g_sram[2].u_pin_gate)
  `GATE_DUTY(u_duty_pins_r3,     u_ratio_band.g_sram[3].u_pin_gate)
  `GATE_DUTY(u_duty_vector_in,   u_nb_band.g_vector.u_input_gate)

  // Ratio path and its buses
  `GATE_DUTY(u_duty_nb_return,   u_nb_return_gate)
  `GATE_DUTY(u_duty_g_return,    u_green_return_gate)
  `GATE_DUTY(u_duty_r_return,    u_ratio_return_gate)
  `GATE_DUTY(u_duty_row_pipe,    u_ratio_row_gate)
  `GATE_DUTY(u_duty_ratio_row,   u_ratio.u_row_gate)
  `GATE_DUTY(u_duty_ratio_frame, u_ratio.u_frame_gate)
  `GATE_DUTY(u_duty_ratio_off,   u_ratio.u_offset_gate)
  `GATE_DUTY(u_duty_ratio_req,   u_ratio.u_request_gate)
  `GATE_DUTY(u_duty_ratio_pixel, u_ratio.u_pixel_gate)
  `GATE_DUTY(u_duty_codes,       u_calibration.u_code_gate)
  `GATE_DUTY(u_duty_pixel_pipe,  u_pixel_gate)

  // Smoother, registers, colour map and overlay
  `GATE_DUTY(u_duty_smooth_line, u_smooth.u_line_gate)
  `GATE_DUTY(u_duty_smooth_tail, u_smooth.u_tail_gate)
  `GATE_DUTY(u_duty_apb_access,  u_apb.u_access_gate)
  `GATE_DUTY(u_duty_apb_control, u_apb.u_control_gate)
  `GATE_DUTY(u_duty_arrival,     u_colour_map.u_arrival_gate)
  `GATE_DUTY(u_duty_map_output,  u_colour_map.u_output_gate)
  `GATE_DUTY(u_duty_overlay,     u_egress.u_output_gate)

  // Ingress
  `GATE_DUTY(u_duty_wl_input,    u_ingress.u_wl_input_gate)
  `GATE_DUTY(u_duty_wl_log,      u_ingress.u_wl_log_gate)
  `GATE_DUTY(u_duty_rows,        u_ingress.u_row_gate)

  // --------------------------------------------------------------------------
  // Stretches in which the plan has gates off
  // --------------------------------------------------------------------------

  // Cycles since each block was last busy, saturating
  int test_quiet     = 0;
  int search_quiet   = 0;
  int ratio_quiet    = 0;
  int smoother_quiet = 0;
  int output_quiet   = 0;
  int wl_quiet       = 0;

  always @(posedge clk) begin
    test_quiet     <= u_mbist.busy_q ? 0 : (test_quiet < 1000 ? test_quiet + 1 : test_quiet);
    search_quiet   <= u_search.u_control.busy ? 0 : (search_quiet < 1000 ? search_quiet + 1 : search_quiet);
    ratio_quiet    <= (u_ratio.active_q | u_ratio.start_q) ? 0 : (ratio_quiet < 1000 ? ratio_quiet + 1 : ratio_quiet);
    smoother_quiet <= (u_smooth.pixel_valid | u_smooth.tail_active_q) ? 0
                    : (smoother_quiet < 1000 ? smoother_quiet + 1 : smoother_quiet);
    output_quiet   <= u_egress.active_q ? 0 : (output_quiet < 1000 ? output_quiet + 1 : output_quiet);
    wl_quiet       <= wl_valid ? 0 : (wl_quiet < 1000 ? wl_quiet + 1 : wl_quiet);
  end

  // Stretches seen, and the cycles in which each check had something to judge
  longint seen [string];
  bit     failed = 1'b0;

  function automatic void judge(input string name, input bit condition, input bit holds);
    if (!condition)
      return;
    if (!seen.exists(name))
      seen[name] = 0;
    seen[name]++;
    if (!holds) begin
      if (!failed)
        $display("GATE CHECK FAIL at %0t: %s", $time, name);
      failed = 1'b1;
    end
  endfunction

  // Values of the cycle before, for checks that span an edge
  logic       pins_open_before [11];
  logic       vector_in_before;
  logic       ratio_row_before;
  logic       row_pipe_before;
  logic       apb_access_before;
  logic       rows_before;
  logic [2:0] return_before;

  logic       mbist_gates_open;
  logic       search_gates_open;
  logic       ratio_gates_open;
  logic [10:0] pins_open;
  logic [10:0] macros_enabled;
  logic [33:0] reset_gates_open;

  assign mbist_gates_open =
      u_mbist.u_test_gate.enable
    | u_mbist_centre_command.u_stage_gate.enable | u_mbist_west_command.u_stage_gate.enable
    | u_mbist_north_command.u_stage_gate.enable | u_mbist_south_command.u_stage_gate.enable
    | u_mbist_east_command.u_stage_gate.enable | u_mbist_line_command.u_stage_gate.enable
    | u_mbist_west_result.u_gather_gate.enable | u_mbist_north_result.u_gather_gate.enable
    | u_mbist_south_result.u_gather_gate.enable | u_mbist_east_result.u_gather_gate.enable
    | u_mbist_line_result.u_gather_gate.enable | u_mbist_centre_result.u_gather_gate.enable
    | u_nb_band.g_sram[0].u_collar.u_test_gate.enable | u_nb_band.g_sram[1].u_collar.u_test_gate.enable
    | u_nb_band.g_sram[2].u_collar.u_test_gate.enable
    | u_green_band.g_sram[0].u_collar.u_test_gate.enable | u_green_band.g_sram[1].u_collar.u_test_gate.enable
    | u_green_band.g_sram[2].u_collar.u_test_gate.enable | u_green_band.g_sram[3].u_collar.u_test_gate.enable
    | u_ratio_band.g_sram[0].u_collar.u_test_gate.enable | u_ratio_band.g_sram[1].u_collar.u_test_gate.enable
    | u_ratio_band.g_sram[2].u_collar.u_test_gate.enable | u_ratio_band.g_sram[3].u_collar.u_test_gate.enable
    | u_smooth.u_collar.u_test_gate.enable;

  assign search_gates_open =
      u_search.u_min_select.u_stage_one_gate.enable | u_search.u_min_select.u_stage_two_gate.enable
    | u_search.u_min_select.u_stage_three_gate.enable | u_search.u_min_select.u_best_gate.enable
    | u_search.u_min_select.u_vector_gate.enable | u_colour_map.u_arrival_gate.enable;

  assign ratio_gates_open =
      u_nb_return_gate.enable | u_green_return_gate.enable | u_ratio_return_gate.enable
    | u_ratio.u_request_gate.enable | u_ratio.u_pixel_gate.enable | u_ratio.u_offset_gate.enable
    | u_calibration.u_code_gate.enable | u_pixel_gate.enable;

  assign pins_open = {u_ratio_band.g_sram[3].u_pin_gate.enable, u_ratio_band.g_sram[2].u_pin_gate.enable,
                      u_ratio_band.g_sram[1].u_pin_gate.enable, u_ratio_band.g_sram[0].u_pin_gate.enable,
                      u_green_band.g_sram[3].u_pin_gate.enable, u_green_band.g_sram[2].u_pin_gate.enable,
                      u_green_band.g_sram[1].u_pin_gate.enable, u_green_band.g_sram[0].u_pin_gate.enable,
                      u_nb_band.g_sram[2].u_pin_gate.enable, u_nb_band.g_sram[1].u_pin_gate.enable,
                      u_nb_band.g_sram[0].u_pin_gate.enable};

  assign macros_enabled = {u_ratio_band.g_sram[3].enable_q, u_ratio_band.g_sram[2].enable_q,
                           u_ratio_band.g_sram[1].enable_q, u_ratio_band.g_sram[0].enable_q,
                           u_green_band.g_sram[3].enable_q, u_green_band.g_sram[2].enable_q,
                           u_green_band.g_sram[1].enable_q, u_green_band.g_sram[0].enable_q,
                           u_nb_band.g_sram[2].enable_q, u_nb_band.g_sram[1].enable_q,
                           u_nb_band.g_sram[0].enable_q};

  // Gates over registers with an asynchronous reset, which also open in
  // reset so that a register that saw no falling reset edge is cleared at a
  // clock edge, as on a free clock
  assign reset_gates_open = {
      u_mbist.u_test_gate.enable,
      u_mbist_centre_command.u_stage_gate.enable, u_mbist_west_command.u_stage_gate.enable,
      u_mbist_north_command.u_stage_gate.enable, u_mbist_south_command.u_stage_gate.enable,
      u_mbist_east_command.u_stage_gate.enable, u_mbist_line_command.u_stage_gate.enable,
      u_mbist_west_result.u_gather_gate.enable, u_mbist_north_result.u_gather_gate.enable,
      u_mbist_south_result.u_gather_gate.enable, u_mbist_east_result.u_gather_gate.enable,
      u_mbist_line_result.u_gather_gate.enable, u_mbist_centre_result.u_gather_gate.enable,
      u_nb_band.g_sram[0].u_collar.u_test_gate.enable, u_nb_band.g_sram[1].u_collar.u_test_gate.enable,
      u_nb_band.g_sram[2].u_collar.u_test_gate.enable,
      u_green_band.g_sram[0].u_collar.u_test_gate.enable, u_green_band.g_sram[1].u_collar.u_test_gate.enable,
      u_green_band.g_sram[2].u_collar.u_test_gate.enable, u_green_band.g_sram[3].u_collar.u_test_gate.enable,
      u_ratio_band.g_sram[0].u_collar.u_test_gate.enable, u_ratio_band.g_sram[1].u_collar.u_test_gate.enable,
      u_ratio_band.g_sram[2].u_collar.u_test_gate.enable, u_ratio_band.g_sram[3].u_collar.u_test_gate.enable,
      u_smooth.u_collar.u_test_gate.enable,
      u_search.u_control.u_control_gate.enable, u_search.u_min_select.u_vector_gate.enable,
      u_ratio.u_frame_gate.enable, u_smooth.u_line_gate.enable, u_smooth.u_tail_gate.enable,
      u_apb.u_control_gate.enable, u_colour_map.u_arrival_gate.enable, u_egress.u_output_gate.enable,
      u_ingress.u_row_gate.enable};

  always @(negedge clk) begin
    if (!reset_n)
      judge("reset gates open in reset", 1'b1, &reset_gates_open);

    if (reset_n) begin

      // ----------------------------------------------------------------------
      // Off where the plan has them off
      // ----------------------------------------------------------------------

      // No memory test for 16 cycles and no start: every test gate is shut
      judge("memory test gates shut with no test", test_quiet >= 16 && !u_mbist.busy_q && !u_mbist.start,
            !mbist_gates_open);

      // Search idle: the minimum select and the colour map's vector input
      judge("search gates shut with the search idle", search_quiet >= 16 && !u_search.u_control.busy,
            !search_gates_open);
      judge("search control gate shut with the search idle",
            search_quiet >= 16 && !u_search.u_control.busy && !u_search.u_control.row_start,
            !u_search.u_control.u_control_gate.enable);

      // Ratio path idle: its return buses, requests, pixel stages and codes
      judge("ratio gates shut with the ratio path idle", ratio_quiet >= 16 && !u_ratio.active_q && !u_ratio.start_q,
            !ratio_gates_open);
      judge("ratio frame gate shut with the ratio path idle", !u_ratio.active_q && !u_ratio.start_q,
            !u_ratio.u_frame_gate.enable);

      // Smoother without pixels or repeated rows
      judge("smoother gates shut with no pixel", smoother_quiet >= 8 && !u_smooth.pixel_valid && !u_smooth.tail_active_q,
            !u_smooth.u_line_gate.enable && !u_smooth.u_tail_gate.enable);

      // Output timer stopped: no beat reaches the colour map or the overlay
      judge("overlay gates shut with the output timer stopped", output_quiet >= 8 && !u_egress.active_q,
            !u_colour_map.u_output_gate.enable && !u_egress.u_output_gate.enable);

      // Between white-light lines
      judge("white-light gates shut between lines", wl_quiet >= 4 && !wl_valid,
            !u_ingress.u_wl_input_gate.enable && !u_ingress.u_wl_log_gate.enable);

      // No APB access performed
      judge("register gates shut with no access", !u_apb.perform_q, !u_apb.u_control_gate.enable);

      // ----------------------------------------------------------------------
      // Open only for the edge that needs them
      // ----------------------------------------------------------------------

      // Pins load only for an access, so the macro is enabled after each one
      for (int index = 0; index < 11; index++)
        judge("band pins load only for an access", pins_open_before[index], macros_enabled[index]);
      judge("vector fields load only with an arrival", vector_in_before, u_nb_band.g_vector.arrival_q);
      judge("ratio row loads only with its start", ratio_row_before, u_ratio.start_q);
      judge("row bus loads only with its start", row_pipe_before, u_ratio_start_pipe.data_out[0]);
      judge("rows load only with their starts", rows_before,
            u_ingress.search_row_start | u_ingress.ratio_row_start);
      judge("access registers load only for an access", apb_access_before, u_apb.perform_q);
      judge("offsets load only in phase 7 of a vector frame", u_ratio.u_offset_gate.enable,
            u_ratio.active_q && u_ratio.phase_q == 3'd7);

      // ----------------------------------------------------------------------
      // Held registers are read only after a load
      // ----------------------------------------------------------------------

      // The ratio path takes a returned word only from a bus register that
      // loaded at the edge before
      judge("returned words read after their load", u_ratio.u_first_word_gate.enable, &return_before);
      judge("returned words read after their load", u_ratio.u_second_word_gate.enable,
            return_before[1] && return_before[2]);
      judge("returned words read after their load", u_ratio.u_vector_end_gate.enable, return_before[0]);

      // The ratio band's return register opens on the green band's flag
      judge("ratio band reads with the green band", 1'b1, u_ratio_band.ratio_c_q == u_green_band.ratio_c_q);

      // ----------------------------------------------------------------------
      // Exact gates: nothing could load while shut
      // ----------------------------------------------------------------------

      judge("sequencer holds while shut", !u_mbist.u_test_gate.enable,
            u_mbist.command_control == 4'd0 && !u_mbist.accessing_q && !u_mbist.collecting);
      judge("overlay register holds while shut", !u_egress.u_output_gate.enable,
            !u_egress.m_ov_tvalid && !u_egress.m_ov_tuser && !u_egress.m_ov_tlast && u_egress.m_ov_tdata == 32'd0
            && !(u_egress.framing_2[2] & ~u_egress.hold));
      judge("smoother flags hold while shut", !u_smooth.u_line_gate.enable,
            {u_smooth.first_column_1, u_smooth.first_column_2, u_smooth.first_column_3,
             u_smooth.first_column_4} == 4'd0);
      judge("collars hold while shut", !u_nb_band.g_sram[0].u_collar.u_test_gate.enable,
            !u_nb_band.g_sram[0].u_collar.bist_write && !u_nb_band.g_sram[0].u_collar.bist_read);
      judge("collars hold while shut", !u_nb_band.g_sram[1].u_collar.u_test_gate.enable,
            !u_nb_band.g_sram[1].u_collar.bist_write && !u_nb_band.g_sram[1].u_collar.bist_read);
      judge("collars hold while shut", !u_nb_band.g_sram[2].u_collar.u_test_gate.enable,
            !u_nb_band.g_sram[2].u_collar.bist_write && !u_nb_band.g_sram[2].u_collar.bist_read);
      judge("collars hold while shut", !u_green_band.g_sram[0].u_collar.u_test_gate.enable,
            !u_green_band.g_sram[0].u_collar.bist_write && !u_green_band.g_sram[0].u_collar.bist_read);
      judge("collars hold while shut", !u_green_band.g_sram[1].u_collar.u_test_gate.enable,
            !u_green_band.g_sram[1].u_collar.bist_write && !u_green_band.g_sram[1].u_collar.bist_read);
      judge("collars hold while shut", !u_green_band.g_sram[2].u_collar.u_test_gate.enable,
            !u_green_band.g_sram[2].u_collar.bist_write && !u_green_band.g_sram[2].u_collar.bist_read);
      judge("collars hold while shut", !u_green_band.g_sram[3].u_collar.u_test_gate.enable,
            !u_green_band.g_sram[3].u_collar.bist_write && !u_green_band.g_sram[3].u_collar.bist_read);
      judge("collars hold while shut", !u_ratio_band.g_sram[0].u_collar.u_test_gate.enable,
            !u_ratio_band.g_sram[0].u_collar.bist_write && !u_ratio_band.g_sram[0].u_collar.bist_read);
      judge("collars hold while shut", !u_ratio_band.g_sram[1].u_collar.u_test_gate.enable,
            !u_ratio_band.g_sram[1].u_collar.bist_write && !u_ratio_band.g_sram[1].u_collar.bist_read);
      judge("collars hold while shut", !u_ratio_band.g_sram[2].u_collar.u_test_gate.enable,
            !u_ratio_band.g_sram[2].u_collar.bist_write && !u_ratio_band.g_sram[2].u_collar.bist_read);
      judge("collars hold while shut", !u_ratio_band.g_sram[3].u_collar.u_test_gate.enable,
            !u_ratio_band.g_sram[3].u_collar.bist_write && !u_ratio_band.g_sram[3].u_collar.bist_read);
      judge("collars hold while shut", !u_smooth.u_collar.u_test_gate.enable,
            !u_smooth.u_collar.bist_a_write && !u_smooth.u_collar.bist_a_read && !u_smooth.u_collar.bist_b_write);
    end

    for (int index = 0; index < 11; index++)
      pins_open_before[index] = pins_open[index];
    vector_in_before  = u_nb_band.g_vector.u_input_gate.enable;
    ratio_row_before  = u_ratio.u_row_gate.enable;
    row_pipe_before   = u_ratio_row_gate.enable;
    rows_before       = u_ingress.u_row_gate.enable && reset_n;  // a load in reset needs no start
    apb_access_before = u_apb.u_access_gate.enable;
    return_before     = {u_ratio_return_gate.enable, u_green_return_gate.enable, u_nb_return_gate.enable};

    if (failed)
      $error("gate check failed");
  end

  final begin
    foreach (seen[name])
      $display("GATE CHECK %s judged in %0d cycles", name, seen[name]);
    if (!failed)
      $display("GATE CHECKS PASS");
  end

endmodule

bind darling_oxi power_gate_check u_gate_check (
  .clk      (core_clk),
  .reset_n  (core_reset_n),
  .wl_valid (s_wl_tvalid)
);
