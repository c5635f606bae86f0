// ============================================================================
// gates_unit_tb.sv
// Memory test blocks and smoother of 1.7 against 1.6
// ============================================================================

`timescale 1ns / 1ps

// The system runs drive the test blocks only with the sequencer's schedule,
// in which commands come in unbroken runs, and the smoother only with whole
// rows. Here each block of revision 1.7 and its release 1.6 copy (prefix
// v16_) take the same random inputs, with runs and gaps of every length, and
// their outputs are compared in every cycle. An output that revision 1.7 may
// hold is compared only in the cycles in which its reader takes it.

module power_gates_unit_tb;

  localparam int CYCLES = 300000;

  logic clk     = 1'b0;
  logic rst_n   = 1'b0;
  int   cycle   = 0;
  int   checks  = 0;
  bit   failed  = 1'b0;

  initial forever #4 clk = ~clk;

  function automatic void differ(input string what, input logic [63:0] revised, input logic [63:0] released);
    if (!failed)
      $display("UNIT FAIL at cycle %0d: %s is %h in revision 1.7 and %h in release 1.6", cycle, what, revised,
               released);
    failed = 1'b1;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Commands: idle stretches of random length, then bursts of random
  // control bits, as any sequencer could send them
  logic [3:0]  command_control = '0;
  logic [12:0] command_data    = '0;
  logic [63:0] read_data       = '0;
  int          idle_left       = 0;
  int          burst_left      = 0;

  // Register port of the sequencer
  logic        register_write   = 1'b0;
  logic [11:0] register_address = 12'h014;
  logic [31:0] register_data    = '0;

  // Smoother input: runs of valid pixels of every length, some of them a
  // last row, which starts the repeated rows below the field
  logic       pixel_valid        = 1'b0;
  logic [7:0] pixel              = '0;
  logic       pixel_first_column = 1'b0;
  logic       pixel_first_row    = 1'b0;
  logic       pixel_last_row     = 1'b0;
  int         pixels_left        = 0;
  int         pixel_gap          = 0;

  // Results: a fail flag rises with its address and falls only with all
  // others, as a collar's sticky flag does when a test enters
  logic [5:0]  result_fail    = '0;
  logic [59:0] result_address = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (burst_left > 0) begin
      command_control <= 4'($urandom);
      burst_left      <= burst_left - 1;
    end else if (idle_left > 0) begin
      command_control <= '0;
      idle_left       <= idle_left - 1;
    end else begin
      command_control <= 4'($urandom);
      burst_left      <= $urandom_range(0, 6);
      idle_left       <= ($urandom_range(0, 3) == 0) ? $urandom_range(20, 200) : $urandom_range(0, 5);
    end
    command_data <= 13'($urandom);
    read_data    <= ($urandom_range(0, 3) == 0) ? {$urandom, $urandom} : {64{command_data[12]}};

    register_write   <= $urandom_range(0, 9) == 0;
    register_address <= ($urandom_range(0, 3) == 0) ? 12'h010 : 12'h010 + 12'(4 * $urandom_range(1, 3));
    register_data    <= {31'($urandom), $urandom_range(0, 499) == 0};

    pixel <= 8'($urandom);
    if (pixels_left > 0) begin
      pixel_valid        <= 1'b1;
      pixel_first_column <= 1'b0;
      pixels_left        <= pixels_left - 1;
    end else if (pixel_gap > 0) begin
      pixel_valid <= 1'b0;
      pixel_gap   <= pixel_gap - 1;
    end else begin
      pixel_valid        <= 1'b1;
      pixel_first_column <= $urandom_range(0, 1);
      pixel_first_row    <= $urandom_range(0, 7) == 0;
      pixel_last_row     <= $urandom_range(0, 60) == 0;
      pixels_left        <= ($urandom_range(0, 7) == 0) ? 959 : $urandom_range(0, 12);
      pixel_gap          <= ($urandom_range(0, 3) == 0) ? $urandom_range(0, 1) : $urandom_range(2, 40);
    end

    if ($urandom_range(0, 2000) == 0) begin
      result_fail <= '0;
    end else begin
      for (int index = 0; index < 6; index++) begin
        if (!result_fail[index] && $urandom_range(0, 3000) == 0) begin
          result_fail[index]                 <= 1'b1;
          result_address[10*index +: 10]     <= 10'($urandom);
        end
      end
    end
  end

  // Resets at random, some of them inside a test
  initial begin
    #20 rst_n = 1'b1;
    while (cycle < CYCLES) begin
      repeat ($urandom_range(20000, 90000)) @(posedge clk);
      #1 rst_n = 1'b0;
      #20 rst_n = 1'b1;
    end
  end

  // ==========================================================================
  // Collars
  // ==========================================================================

  logic        c1_enable      [2];
  logic        c1_memory      [2];
  logic        c1_write       [2];
  logic        c1_read        [2];
  logic [9:0]  c1_address     [2];
  logic [63:0] c1_write_data  [2];
  logic        c1_capture     [2];
  logic        c1_fail        [2];
  logic [9:0]  c1_fail_address[2];

  oxi_mbist_collar_1p u_collar_1p (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .command_control (command_control), .command_data (command_data),
    .bist_enable (c1_enable[0]), .bist_memory_enable (c1_memory[0]), .bist_write (c1_write[0]),
    .bist_read (c1_read[0]), .bist_address (c1_address[0]), .bist_write_data (c1_write_data[0]),
    .capture (c1_capture[0]), .read_data (read_data), .fail (c1_fail[0]), .fail_address (c1_fail_address[0])
  );

  v16_oxi_mbist_collar_1p u_collar_1p_released (
    .clk (clk), .rst_n (rst_n),
    .command_control (command_control), .command_data (command_data),
    .bist_enable (c1_enable[1]), .bist_memory_enable (c1_memory[1]), .bist_write (c1_write[1]),
    .bist_read (c1_read[1]), .bist_address (c1_address[1]), .bist_write_data (c1_write_data[1]),
    .capture (c1_capture[1]), .read_data (read_data), .fail (c1_fail[1]), .fail_address (c1_fail_address[1])
  );

  logic        c2_enable      [2];
  logic        c2_a_memory    [2];
  logic        c2_a_write     [2];
  logic        c2_a_read      [2];
  logic        c2_b_memory    [2];
  logic        c2_b_write     [2];
  logic [9:0]  c2_address     [2];
  logic [31:0] c2_write_data  [2];
  logic        c2_capture     [2];
  logic [1:0]  c2_fail        [2];
  logic [19:0] c2_fail_address[2];

  oxi_mbist_collar_2p u_collar_2p (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .command_control (command_control), .command_data (command_data),
    .bist_enable (c2_enable[0]), .bist_a_memory_enable (c2_a_memory[0]), .bist_a_write (c2_a_write[0]),
    .bist_a_read (c2_a_read[0]), .bist_b_memory_enable (c2_b_memory[0]), .bist_b_write (c2_b_write[0]),
    .bist_address (c2_address[0]), .bist_write_data (c2_write_data[0]), .capture (c2_capture[0]),
    .read_data (read_data[31:0]), .fail (c2_fail[0]), .fail_address (c2_fail_address[0])
  );

  v16_oxi_mbist_collar_2p u_collar_2p_released (
    .clk (clk), .rst_n (rst_n),
    .command_control (command_control), .command_data (command_data),
    .bist_enable (c2_enable[1]), .bist_a_memory_enable (c2_a_memory[1]), .bist_a_write (c2_a_write[1]),
    .bist_a_read (c2_a_read[1]), .bist_b_memory_enable (c2_b_memory[1]), .bist_b_write (c2_b_write[1]),
    .bist_address (c2_address[1]), .bist_write_data (c2_write_data[1]), .capture (c2_capture[1]),
    .read_data (read_data[31:0]), .fail (c2_fail[1]), .fail_address (c2_fail_address[1])
  );

  // ==========================================================================
  // Command stage
  // ==========================================================================

  logic [3:0]  stage_control[2];
  logic [12:0] stage_data   [2];

  oxi_mbist_stage #(.CONTROL_WIDTH (4), .DATA_WIDTH (13)) u_stage (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .control_in (command_control), .data_in (command_data),
    .control_out (stage_control[0]), .data_out (stage_data[0])
  );

  v16_oxi_mbist_stage #(.CONTROL_WIDTH (4), .DATA_WIDTH (13)) u_stage_released (
    .clk (clk), .rst_n (rst_n), .control_in (command_control), .data_in (command_data),
    .control_out (stage_control[1]), .data_out (stage_data[1])
  );

  // ==========================================================================
  // Result stages: two groups into a centre stage
  // ==========================================================================

  logic [3:0] group_a_fail   [2];
  logic [9:0] group_a_address[2];
  logic [1:0] group_b_fail   [2];
  logic [9:0] group_b_address[2];
  logic [5:0] centre_fail    [2];
  logic [9:0] centre_address [2];

  oxi_mbist_gather #(.RESULTS (4)) u_group_a (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .fail_in (result_fail[3:0]), .address_in (result_address[39:0]),
    .fail_out (group_a_fail[0]), .address_out (group_a_address[0])
  );

  oxi_mbist_gather #(.RESULTS (2)) u_group_b (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .fail_in (result_fail[5:4]), .address_in (result_address[59:40]),
    .fail_out (group_b_fail[0]), .address_out (group_b_address[0])
  );

  oxi_mbist_gather #(.RESULTS (6)) u_centre (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .fail_in ({group_b_fail[0], group_a_fail[0]}),
    .address_in ({{2{group_b_address[0]}}, {4{group_a_address[0]}}}),
    .fail_out (centre_fail[0]), .address_out (centre_address[0])
  );

  v16_oxi_mbist_gather #(.RESULTS (4)) u_group_a_released (
    .clk (clk), .rst_n (rst_n), .fail_in (result_fail[3:0]), .address_in (result_address[39:0]),
    .fail_out (group_a_fail[1]), .address_out (group_a_address[1])
  );

  v16_oxi_mbist_gather #(.RESULTS (2)) u_group_b_released (
    .clk (clk), .rst_n (rst_n), .fail_in (result_fail[5:4]), .address_in (result_address[59:40]),
    .fail_out (group_b_fail[1]), .address_out (group_b_address[1])
  );

  v16_oxi_mbist_gather #(.RESULTS (6)) u_centre_released (
    .clk (clk), .rst_n (rst_n), .fail_in ({group_b_fail[1], group_a_fail[1]}),
    .address_in ({{2{group_b_address[1]}}, {4{group_a_address[1]}}}),
    .fail_out (centre_fail[1]), .address_out (centre_address[1])
  );

  // ==========================================================================
  // Sequencer, with the centre stage's results
  // ==========================================================================

  logic [31:0] sequencer_value  [2];
  logic        sequencer_hold   [2];
  logic [3:0]  sequencer_control[2];
  logic [12:0] sequencer_data   [2];

  oxi_mbist_sequencer #(.RESULTS (6)) u_sequencer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .register_write (register_write),
    .register_address (register_address), .register_write_data (register_data),
    .register_value (sequencer_value[0]), .hold (sequencer_hold[0]), .command_control (sequencer_control[0]),
    .command_data (sequencer_data[0]), .result_fail (centre_fail[0]), .result_address (centre_address[0])
  );

  v16_oxi_mbist_sequencer #(.RESULTS (6)) u_sequencer_released (
    .clk (clk), .rst_n (rst_n), .register_write (register_write),
    .register_address (register_address), .register_write_data (register_data),
    .register_value (sequencer_value[1]), .hold (sequencer_hold[1]), .command_control (sequencer_control[1]),
    .command_data (sequencer_data[1]), .result_fail (centre_fail[1]), .result_address (centre_address[1])
  );

  // ==========================================================================
  // Smoother, with the collar commands on its line store
  // ==========================================================================

  logic [7:0]  smoothed          [2];
  logic [1:0]  smooth_fail       [2];
  logic [19:0] smooth_fail_address[2];

  oxi_smooth u_smooth (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .pixel_valid (pixel_valid), .pixel (pixel),
    .pixel_first_column (pixel_first_column), .pixel_first_row (pixel_first_row),
    .pixel_last_row (pixel_last_row), .smoothed (smoothed[0]), .mbist_control (command_control),
    .mbist_data (command_data), .mbist_fail (smooth_fail[0]), .mbist_fail_address (smooth_fail_address[0])
  );

  v16_oxi_smooth u_smooth_released (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .pixel_valid (pixel_valid), .pixel (pixel),
    .pixel_first_column (pixel_first_column), .pixel_first_row (pixel_first_row),
    .pixel_last_row (pixel_last_row), .smoothed (smoothed[1]), .mbist_control (command_control),
    .mbist_data (command_data), .mbist_fail (smooth_fail[1]), .mbist_fail_address (smooth_fail_address[1])
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int tests_started = 0;
  int tails_started = 0;

  always @(posedge clk) begin
    if (rst_n && sequencer_control[1][3])
      tests_started++;
    if (rst_n && u_smooth_released.tail_start)
      tails_started++;
  end

  always @(negedge clk) begin
    if (rst_n && cycle > 4) begin
      checks++;

      // Collar outputs; the macro reads the address and data pins only
      // with a memory enable, and a failing address only with its flag
      if ({c1_enable[0], c1_memory[0], c1_write[0], c1_read[0], c1_capture[0], c1_fail[0]}
          !== {c1_enable[1], c1_memory[1], c1_write[1], c1_read[1], c1_capture[1], c1_fail[1]})
        differ("single-port collar flags", 64'({c1_enable[0], c1_memory[0], c1_write[0], c1_read[0],
               c1_capture[0], c1_fail[0]}), 64'({c1_enable[1], c1_memory[1], c1_write[1], c1_read[1],
               c1_capture[1], c1_fail[1]}));
      if (c1_memory[1] && {c1_address[0], c1_write_data[0]} !== {c1_address[1], c1_write_data[1]})
        differ("single-port collar pins", 64'({c1_address[0], c1_write_data[0][53:0]}),
               64'({c1_address[1], c1_write_data[1][53:0]}));
      if (c1_fail[1] && c1_fail_address[0] !== c1_fail_address[1])
        differ("single-port collar failing address", 64'(c1_fail_address[0]), 64'(c1_fail_address[1]));

      if ({c2_enable[0], c2_a_memory[0], c2_a_write[0], c2_a_read[0], c2_b_memory[0], c2_b_write[0],
           c2_capture[0], c2_fail[0]}
          !== {c2_enable[1], c2_a_memory[1], c2_a_write[1], c2_a_read[1], c2_b_memory[1], c2_b_write[1],
               c2_capture[1], c2_fail[1]})
        differ("two-port collar flags", 64'({c2_enable[0], c2_a_memory[0], c2_a_write[0], c2_a_read[0],
               c2_b_memory[0], c2_b_write[0], c2_capture[0], c2_fail[0]}),
               64'({c2_enable[1], c2_a_memory[1], c2_a_write[1], c2_a_read[1], c2_b_memory[1], c2_b_write[1],
               c2_capture[1], c2_fail[1]}));
      if ((c2_a_memory[1] || c2_b_memory[1])
          && {c2_address[0], c2_write_data[0]} !== {c2_address[1], c2_write_data[1]})
        differ("two-port collar pins", 64'({c2_address[0], c2_write_data[0]}),
               64'({c2_address[1], c2_write_data[1]}));
      if (c2_fail[1][0] && c2_fail_address[0][9:0] !== c2_fail_address[1][9:0])
        differ("two-port collar port A failing address", 64'(c2_fail_address[0][9:0]),
               64'(c2_fail_address[1][9:0]));
      if (c2_fail[1][1] && c2_fail_address[0][19:10] !== c2_fail_address[1][19:10])
        differ("two-port collar port B failing address", 64'(c2_fail_address[0][19:10]),
               64'(c2_fail_address[1][19:10]));

      // Stages pass data on with a command, results with a flag
      if (stage_control[0] !== stage_control[1])
        differ("command stage control", 64'(stage_control[0]), 64'(stage_control[1]));
      if (stage_control[1] != 4'd0 && stage_data[0] !== stage_data[1])
        differ("command stage data", 64'(stage_data[0]), 64'(stage_data[1]));
      if ({group_a_fail[0], group_b_fail[0], centre_fail[0]} !== {group_a_fail[1], group_b_fail[1], centre_fail[1]})
        differ("result stage flags", 64'({group_a_fail[0], group_b_fail[0], centre_fail[0]}),
               64'({group_a_fail[1], group_b_fail[1], centre_fail[1]}));
      if (centre_fail[1] != '0 && centre_address[0] !== centre_address[1])
        differ("result stage address", 64'(centre_address[0]), 64'(centre_address[1]));

      // Sequencer: its register value, hold and commands
      if ({sequencer_value[0], sequencer_hold[0], sequencer_control[0]}
          !== {sequencer_value[1], sequencer_hold[1], sequencer_control[1]})
        differ("sequencer registers and commands", 64'({sequencer_value[0], sequencer_hold[0], sequencer_control[0]}),
               64'({sequencer_value[1], sequencer_hold[1], sequencer_control[1]}));
      if (sequencer_control[1] != 4'd0 && sequencer_data[0] !== sequencer_data[1])
        differ("sequencer command data", 64'(sequencer_data[0]), 64'(sequencer_data[1]));

      // Smoother: its output in every cycle, its collar's results
      if ({smoothed[0], smooth_fail[0]} !== {smoothed[1], smooth_fail[1]})
        differ("smoother output and test flags", 64'({smoothed[0], smooth_fail[0]}),
               64'({smoothed[1], smooth_fail[1]}));
      if (smooth_fail[1][0] && smooth_fail_address[0][9:0] !== smooth_fail_address[1][9:0])
        differ("line store port A failing address", 64'(smooth_fail_address[0][9:0]),
               64'(smooth_fail_address[1][9:0]));
      if (smooth_fail[1][1] && smooth_fail_address[0][19:10] !== smooth_fail_address[1][19:10])
        differ("line store port B failing address", 64'(smooth_fail_address[0][19:10]),
               64'(smooth_fail_address[1][19:10]));
    end
    if (failed)
      $error("unit comparison failed");
    if (cycle >= CYCLES) begin
      if (tests_started == 0 || tails_started == 0)
        $display("UNIT FAIL %0d memory tests and %0d repeated rows started in %0d cycles", tests_started,
                 tails_started, cycle);
      else
        $display("UNIT PASS %0d cycles, %0d compared, %0d tests and %0d repeated rows started", cycle, checks,
                 tests_started, tails_started);
      $finish;
    end
  end

endmodule
