// ============================================================================
// darling_oxi_tb.sv
// Self-checking top-level testbench against the reference model
// ============================================================================

`timescale 1ns / 1ps

module darling_oxi_tb;

  import oxi_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b1;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b1;

  logic        s_nb_tvalid = 1'b0;
  logic        s_nb_tuser  = 1'b0;
  logic        s_nb_tlast  = 1'b0;
  logic [9:0]  s_nb_tdata  = '0;
  logic        s_wl_tvalid = 1'b0;
  logic        s_wl_tuser  = 1'b0;
  logic        s_wl_tlast  = 1'b0;
  logic [19:0] s_wl_tdata  = '0;

  logic        m_ov_tvalid;
  logic        m_ov_tuser;
  logic        m_ov_tlast;
  logic [31:0] m_ov_tdata;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_mode   = 1'b0;
  logic [15:0] scan_out;

  darling_oxi dut (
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
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name      = "";
  real         period_ns      = 9.009;
  int unsigned cycle          = 0;
  int unsigned apb_edge       = 0;
  bit          loaded         = 1'b0;
  bit          bus_busy       = 1'b0;
  bit          tables_loaded  = 1'b0;
  bit          apb_reset_low  = 1'b0;
  realtime     apb_released_at = 0.0;
  int          errors         = 0;
  string       first_failure  = "";

  logic [31:0] stimulus    [STIMULUS_WORDS];
  logic [31:0] expected    [EXPECTED_WORDS];
  logic [31:0] table_words [TABLE_WORDS];
  logic [31:0] scene_words [ZONES];
  logic [31:0] case_period [1];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%0t ERROR %s", $time, message);
    if (first_failure == "")
      first_failure = message;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    int period_ps;
    int low_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.009;
    period_ps = int'(period_ns * 1000.0);
    low_ps    = (period_ps + 1) / 2;
    forever begin
      #(real'(low_ps) / 1000.0) core_clk = 1'b1;
      #(real'(period_ps - low_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    forever begin
      #10 pclk = 1'b1;
      #10 pclk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    apb_edge <= apb_edge + 1;

  // ==========================================================================
  // Case files
  // ==========================================================================

  int          line_count   [2]    = '{0, 0};
  int unsigned line_start   [2][4096];
  int          line_length  [2][4096];
  int          line_last    [2][4096];
  bit          line_first   [2][4096];
  int          line_seed    [2][4096];
  int          line_row     [2][4096];

  int          control_count       = 0;
  int unsigned control_cycle [256];
  int          control_kind  [256];
  int          control_flags [256];
  logic [31:0] control_word2 [256];
  logic [31:0] control_word3 [256];

  int unsigned run_end      = 0;
  int unsigned check_start  = 0;
  bit          figures      = 1'b0;
  int          segment_count = 0;
  int unsigned segment_start [4096];
  int          segment_x0    [4096];
  int          segment_y     [4096];
  int          segment_beats [4096];
  int          segment_flags [4096];
  int          segment_data  [4096];

  initial begin : load
    string root;
    string folder;
    int    word;
    int    kind;
    int    stream;
    real   run_period_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", root))
      root = "tests/cases/";
    if (root.len() > 0 && root[root.len() - 1] != "/")
      root = {root, "/"};
    folder = {root, test_name, "/"};

    // A case set places its APB programme for one core period
    if (!$value$plusargs("period_ns=%f", run_period_ns))
      run_period_ns = 9.009;
    case_period[0] = 32'hFFFF_FFFF;
    $readmemh({root, "period.hex"}, case_period);
    foreach (stimulus[i])
      stimulus[i] = 32'hFFFF_FFFF;
    foreach (expected[i])
      expected[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "tables.hex"}, table_words);
    $readmemh({folder, "scene.hex"}, scene_words);
    foreach (scene_words[i])
      zone_kind[i] = int'(scene_words[i]);

    // Stimulus records
    word = 0;
    while (word < STIMULUS_WORDS - 4) begin
      kind = int'(stimulus[word + 1] >> 28);
      if (stimulus[word] == 32'hFFFF_FFFF)
        break;
      if (kind == KIND_NB_LINE || kind == KIND_WL_LINE) begin
        stream = kind == KIND_NB_LINE ? 0 : 1;
        line_start [stream][line_count[stream]] = stimulus[word];
        line_first [stream][line_count[stream]] = stimulus[word + 1][24];
        line_seed  [stream][line_count[stream]] = int'(stimulus[word + 1][23:12]);
        line_row   [stream][line_count[stream]] = int'(stimulus[word + 1][11:0]);
        line_length[stream][line_count[stream]] = int'(stimulus[word + 2][31:16]);
        line_last  [stream][line_count[stream]] = stimulus[word + 2][15:0] == NO_LAST
                                                  ? -1 : int'(stimulus[word + 2][15:0]);
        line_count[stream]++;
      end else begin
        control_cycle[control_count] = stimulus[word];
        control_kind [control_count] = kind;
        control_flags[control_count] = int'(stimulus[word + 1][27:24]);
        control_word2[control_count] = stimulus[word + 2];
        control_word3[control_count] = stimulus[word + 3];
        control_count++;
        if (kind == KIND_END) begin
          run_end     = stimulus[word];
          check_start = stimulus[word + 3];
        end
      end
      word += 4;
    end

    // Expected overlay rows
    segment_count = int'(expected[0]);
    figures       = expected[3][0];
    word = 4;
    for (int i = 0; i < segment_count && i < 4096; i++) begin
      segment_start[i] = expected[word];
      segment_x0[i]    = int'(expected[word + 1][31:16]);
      segment_y[i]     = int'(expected[word + 1][15:0]);
      segment_beats[i] = int'(expected[word + 2][31:16]);
      segment_flags[i] = int'(expected[word + 2][15:0]);
      segment_data[i]  = word + 4;
      word += 4 + ((segment_flags[i] & SEGMENT_DIGEST) != 0 ? 1 : segment_beats[i]);
    end

    if (run_end == 0 || expected[0] == 32'hFFFF_FFFF || expected[2] != run_end
        || line_count[0] >= 4096 || line_count[1] >= 4096 || segment_count > 4096)
      begin
        $display("BENCH FAIL case files for '%s' are missing or unreadable", test_name);
        $finish;
      end
    else if (case_period[0] === 32'hFFFF_FFFF || $isunknown(case_period[0])) begin
      $display("BENCH FAIL case set %s states no core period", root);
      $finish;
    end
    else if (int'(case_period[0]) != int'(run_period_ns * 1000.0)) begin
      $display("BENCH FAIL case set %s is made for a core period of %0d ps, and this run's is %0d ps",
               root, case_period[0], int'(run_period_ns * 1000.0));
      $finish;
    end
    if (test_name == "apb")
      run_end = 32'hFFFF_FFFF;
    loaded = 1'b1;
  end

  // ==========================================================================
  // Video sources
  // ==========================================================================
  // Each source drives at edge N the beat sampled at edge N + 1. Between
  // lines it drives tuser, tlast and tdata with junk, which must be ignored.

  int nb_next          = 0;
  int wl_next          = 0;
  int unsigned nb_entry [HEIGHT];

  always @(posedge core_clk) begin : narrowband_source
    int unsigned next;
    int          x;
    logic [31:0] junk;

    next = cycle + 1;
    junk = hash32(next ^ 32'h5A17_0000);
    while (loaded && nb_next < line_count[0]
           && line_start[0][nb_next] + line_length[0][nb_next] <= next)
      nb_next++;
    if (loaded && nb_next < line_count[0] && line_start[0][nb_next] <= next) begin
      x            = int'(next - line_start[0][nb_next]);
      s_nb_tvalid <= 1'b1;
      s_nb_tuser  <= line_first[0][nb_next] && x == 0;
      s_nb_tlast  <= x == line_last[0][nb_next];
      s_nb_tdata  <= 10'(narrowband(clamp(x, 0, WIDTH - 1), line_row[0][nb_next],
                                    line_seed[0][nb_next]));
      if (x == 0)
        nb_entry[line_row[0][nb_next] % HEIGHT] <= next;
    end else begin
      s_nb_tvalid <= 1'b0;
      s_nb_tuser  <= junk[0];
      s_nb_tlast  <= junk[1];
      s_nb_tdata  <= junk[13:4];
    end
  end

  always @(posedge core_clk) begin : white_light_source
    int unsigned next;
    int          x;
    int          row;
    int          seed;
    logic [31:0] junk;

    next = cycle + 1;
    junk = hash32(next ^ 32'hC3E1_0000);
    while (loaded && wl_next < line_count[1]
           && line_start[1][wl_next] + line_length[1][wl_next] <= next)
      wl_next++;
    if (loaded && wl_next < line_count[1] && line_start[1][wl_next] <= next) begin
      x            = clamp(int'(next - line_start[1][wl_next]), 0, WIDTH - 1);
      row          = line_row[1][wl_next];
      seed         = line_seed[1][wl_next];
      s_wl_tvalid <= 1'b1;
      s_wl_tuser  <= line_first[1][wl_next] && next == line_start[1][wl_next];
      s_wl_tlast  <= int'(next - line_start[1][wl_next]) == line_last[1][wl_next];
      s_wl_tdata  <= {10'(red(x, row, seed)), 10'(green(x, row, seed))};
    end else begin
      s_wl_tvalid <= 1'b0;
      s_wl_tuser  <= junk[2];
      s_wl_tlast  <= junk[3];
      s_wl_tdata  <= junk[31:12];
    end
  end

  // ==========================================================================
  // Overlay check
  // ==========================================================================
  // Every beat and every idle cycle from check_start on is compared with
  // the expected rows. Beats whose colour is unspecified compare alpha only.

  int          segment        = 0;
  logic [31:0] digest         = '0;
  int          beats_checked  = 0;

  always @(posedge core_clk) begin : overlay_check
    int          beat;
    int          x;
    logic [31:0] want;
    logic [31:0] mask;
    bit          in_row;

    if (loaded && cycle >= check_start && cycle < run_end) begin
      while (segment < segment_count
             && segment_start[segment] + segment_beats[segment] <= cycle)
        segment++;
      in_row = segment < segment_count && segment_start[segment] <= cycle;

      if (in_row) begin
        beat = int'(cycle - segment_start[segment]);
        x    = segment_x0[segment] + beat;
        mask = (segment_flags[segment] & SEGMENT_COLOUR) != 0 ? 32'hFFFF_FFFF : 32'h0000_00FF;
        beats_checked++;
        if (m_ov_tvalid !== 1'b1)
          fail($sformatf("cycle %0d: no overlay beat for pixel (%0d, %0d)",
                         cycle, x, segment_y[segment]));
        else if (m_ov_tuser !== (x == 0 && segment_y[segment] == 0)
                 || m_ov_tlast !== (x == WIDTH - 1))
          fail($sformatf("cycle %0d: pixel (%0d, %0d) has tuser %b tlast %b",
                         cycle, x, segment_y[segment], m_ov_tuser, m_ov_tlast));
        if ((segment_flags[segment] & SEGMENT_DIGEST) != 0) begin
          if (beat == 0)
            digest = 32'h811C_9DC5;
          digest = digest_step(digest, m_ov_tdata & mask);
          if (beat == segment_beats[segment] - 1 && digest !== expected[segment_data[segment]])
            fail($sformatf("cycle %0d: row %0d digest %h, expected %h", cycle,
                           segment_y[segment], digest, expected[segment_data[segment]]));
        end else begin
          want = expected[segment_data[segment] + beat];
          if ((m_ov_tdata & mask) !== (want & mask))
            fail($sformatf("cycle %0d: pixel (%0d, %0d) is %h, expected %h (mask %h)",
                           cycle, x, segment_y[segment], m_ov_tdata, want, mask));
        end
      end else if (m_ov_tvalid !== 1'b0 || m_ov_tuser !== 1'b0 || m_ov_tlast !== 1'b0
                   || m_ov_tdata !== 32'd0)
        fail($sformatf("cycle %0d: overlay is valid %b user %b last %b data %h, expected idle",
                       cycle, m_ov_tvalid, m_ov_tuser, m_ov_tlast, m_ov_tdata));
    end
  end

  // ==========================================================================
  // Latency and throughput figures
  // ==========================================================================
  // Measured on the overlay stream alone: the position of each beat comes
  // from tuser and tlast, and its input cycle from the narrowband source.

  int          out_x          = 0;
  int          out_y          = 0;
  bit          out_started    = 1'b0;
  int unsigned out_origin     = 0;
  int          latency_low    = 32'h7FFF_FFFF;
  int          latency_high   = 0;
  int          period_beats [600];

  always @(posedge core_clk) begin : figure_measure
    int latency;
    int period;

    if (loaded && cycle >= check_start && m_ov_tvalid === 1'b1) begin
      if (m_ov_tuser === 1'b1) begin
        out_x       = 0;
        out_y       = 0;
        out_started = 1'b1;
        out_origin  = cycle;
        foreach (period_beats[i])
          period_beats[i] = 0;
      end
      if (out_started && out_y < HEIGHT) begin
        latency      = int'(cycle - (nb_entry[out_y] + out_x));
        latency_low  = latency < latency_low ? latency : latency_low;
        latency_high = latency > latency_high ? latency : latency_high;
        period       = int'(cycle - out_origin) / LINE_CYCLES;
        if (period < 600)
          period_beats[period]++;
        out_x++;
        if (m_ov_tlast === 1'b1) begin
          out_x = 0;
          out_y++;
        end
      end
    end
  end

  task automatic report_figures();
    int fewest;
    int periods;

    if (!out_started) begin
      fail("no overlay field start was seen, so no figures");
      return;
    end
    periods = 0;
    fewest  = WIDTH + 1;
    for (int k = 0; k < 600; k++)
      if (out_origin + k * LINE_CYCLES + WIDTH <= run_end) begin
        periods++;
        fewest = period_beats[k] < fewest ? period_beats[k] : fewest;
      end
    if (latency_low != latency_high)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_low, latency_high));
    $display("FIGURE latency_cycles %0d", latency_high);
    $display("FIGURE overlay_beats_per_line %0d", periods > 0 ? fewest : 0);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Access phase lengths of the accesses that completed without an error,
  // which the handshake's synchronizers set
  int access_phases [21] = '{default: 0};

  task automatic apb_access(input bit aligned, input bit write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output bit error, output int waited, output bit completed);
    if (!aligned)
      @(posedge pclk);
    if (bus_busy)
      fail("testbench schedule: two APB accesses at once");
    bus_busy    = 1'b1;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;

    // Master and slave share presetn, so the master drops the transfer too
    waited    = 0;
    completed = 1'b0;
    forever begin
      @(posedge pclk);
      waited++;
      if (presetn !== 1'b1)
        break;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        break;
      end
      if (waited >= 20)
        break;
    end
    read_data   = apb_prdata;
    error       = apb_pslverr === 1'b1;
    if (completed && !error)
      access_phases[waited]++;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= '0;
    apb_pwdata  <= '0;
    bus_busy    = 1'b0;
  endtask

  // A completed access takes its setup cycle and at most 15 access cycles
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    int          waited;
    bit          completed;

    apb_access(1'b0, 1'b1, address, data, ignored, error, waited, completed);
    if (!completed || waited > 15)
      fail($sformatf("APB write of %h to %h did not complete within 16 cycles", data, address));
    else if (error)
      fail($sformatf("APB write of %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waited;
    bit completed;

    apb_access(1'b0, 1'b0, address, '0, data, error, waited, completed);
    if (!completed || waited > 15)
      fail($sformatf("APB read of %h did not complete within 16 cycles", address));
    else if (error)
      fail($sformatf("APB read of %h ended with PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;

    apb_read(address, data);
    if (data !== want)
      fail($sformatf("APB read of %h gave %h, expected %h", address, data, want));
  endtask

  function automatic logic [11:0] cal_address(input int entry);
    return ADDRESS_CAL + 12'(4 * entry);
  endfunction

  function automatic logic [11:0] map_address(input int entry);
    return ADDRESS_MAP + 12'(4 * entry);
  endfunction

  // ==========================================================================
  // Control records
  // ==========================================================================

  task automatic wait_cycle(input int unsigned target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  task automatic program_tables();
    apb_write(ADDRESS_THRESHOLD, table_words[320]);
    for (int i = 0; i < 256; i++)
      apb_write(cal_address(i), table_words[i]);
    for (int k = 0; k < 64; k++)
      apb_write(map_address(k), table_words[256 + k]);
    apb_expect(ADDRESS_THRESHOLD, table_words[320] & MASK_THRESHOLD);
    apb_expect(cal_address(0), table_words[0] & MASK_CAL);
    apb_expect(cal_address(255), table_words[255] & MASK_CAL);
    apb_expect(map_address(63), table_words[319] & MASK_MAP);
    tables_loaded = 1'b1;
  endtask

  task automatic check_status(input int index);
    apb_expect(ADDRESS_STATUS, control_word3[index]);
    if (control_word2[index] != 0)
      apb_write(ADDRESS_STATUS, control_word2[index]);
  endtask

  function automatic logic [31:0] threshold_now();
    return tables_loaded ? (table_words[320] & MASK_THRESHOLD) : 32'd0;
  endfunction

  // Core reset: asserted 2 ns after edge A - 1, released at edge R - 1
  task automatic core_reset_sequence(input int index);
    int unsigned release_cycle;
    logic [31:0] data;
    bit          error;
    int          waited;
    bit          completed;
    int unsigned first_edge;
    realtime     asserted_at;
    bit          both;

    release_cycle = control_word3[index];
    if (control_cycle[index] != 0) begin
      #2;
      core_rst_n = 1'b0;
    end
    asserted_at   = $realtime;
    tables_loaded = 1'b0;
    wait_cycle(release_cycle - 1);
    core_rst_n <= 1'b1;
    both = apb_reset_low || apb_released_at >= asserted_at;

    // The first access fails, one five pclk cycles later succeeds. With
    // both resets the APB reset's rule also applies, so either outcome is
    // taken, but a completed read must return the cleared register.
    if ((control_flags[index] & 1) != 0) begin
      @(posedge pclk);
      first_edge = apb_edge;
      apb_access(1'b1, 1'b0, ADDRESS_THRESHOLD, '0, data, error, waited, completed);
      if (both && (!completed || waited > 15 || (!error && data !== 32'd0)))
        fail($sformatf("access right after both resets: completed %b PSLVERR %b data %h",
                       completed, error, data));
      if (!both && (!completed || !error || waited != 1))
        fail($sformatf("access right after the core reset: completed %b PSLVERR %b after %0d",
                       completed, error, waited));
      while (apb_edge < first_edge + 5)
        @(posedge pclk);
      apb_access(1'b1, 1'b0, ADDRESS_THRESHOLD, '0, data, error, waited, completed);
      if (!completed || error || data !== 32'd0)
        fail($sformatf("access five cycles after the core reset: completed %b PSLVERR %b data %h",
                       completed, error, data));
    end
  endtask

  // APB reset: asserted 1 ns after its edge, released at its release edge
  task automatic apb_reset_sequence(input int index);
    int          assert_edge;
    int          release_edge;
    logic [31:0] data;
    bit          error;
    int          waited;
    bit          completed;
    int          reset_edges;

    assert_edge  = int'(control_word2[index]);
    release_edge = int'(control_word3[index]);
    if (assert_edge >= 0) begin
      while (apb_edge < assert_edge)
        @(posedge pclk);
      #1;
      presetn = 1'b0;
    end
    apb_reset_low = 1'b1;
    // A reset that is low from power-up has no falling edge, so a flop of
    // arbitrary start value may only clear at the first clock edge. The
    // outputs are judged from the second edge on.
    reset_edges = 0;
    while (apb_edge < release_edge) begin
      @(posedge pclk);
      reset_edges++;
      if ((assert_edge >= 0 || reset_edges > 1) && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
        fail($sformatf("APB outputs pready %b pslverr %b during the APB reset",
                       apb_pready, apb_pslverr));
    end
    presetn         <= 1'b1;
    apb_reset_low   = 1'b0;
    apb_released_at = $realtime;

    // An access in the first cycle is taken, and the tables are intact
    if ((control_flags[index] & 1) != 0) begin
      apb_access(1'b1, 1'b0, ADDRESS_THRESHOLD, '0, data, error, waited, completed);
      if (!completed || error || waited > 15 || data !== threshold_now())
        fail($sformatf("access right after the APB reset: completed %b PSLVERR %b data %h",
                       completed, error, data));
    end
  endtask

  initial begin : control
    $timeformat(-9, 3, " ns", 0);
    wait (loaded);
    #1;
    core_rst_n = 1'b0;
    presetn    = 1'b0;

    for (int i = 0; i < control_count; i++) begin
      automatic int index = i;
      case (control_kind[i])
        KIND_CORE_RESET: begin
          if (control_cycle[i] != 0) begin
            if (cycle > control_cycle[i] - 1)
              fail("testbench schedule: a core reset came late");
            wait_cycle(control_cycle[i] - 1);
          end
          fork
            core_reset_sequence(index);
          join_none
        end
        KIND_APB_RESET: begin
          fork
            apb_reset_sequence(index);
          join_none
        end
        KIND_PROGRAM: begin
          wait_cycle(control_cycle[i]);
          program_tables();
        end
        KIND_STATUS: begin
          if (cycle > control_cycle[i] + 50)
            fail("testbench schedule: a status read came late");
          wait_cycle(control_cycle[i]);
          check_status(index);
        end
        KIND_END: begin
          if (test_name == "apb") begin
            wait_cycle(control_cycle[i]);
            repeat (20)
              @(posedge pclk);
            apb_scenarios();
            run_end = cycle;
          end else
            wait_cycle(control_cycle[i]);
          finish_run();
        end
        default:
          fail($sformatf("unknown control record kind %0d", control_kind[i]));
      endcase
      @(posedge core_clk);
    end
    fail("the stimulus has no end record");
    finish_run();
  end

  // ==========================================================================
  // APB scenarios
  // ==========================================================================

  task automatic register_map();
    logic [31:0] data;
    bit          error;
    int          waited;
    bit          completed;
    logic [11:0] outside [4] = '{12'h008, 12'h3FC, 12'h900, 12'hFFC};

    apb_expect(ADDRESS_STATUS, 32'd0);
    apb_write(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_THRESHOLD, MASK_THRESHOLD);
    apb_write(cal_address(37), 32'hFFFF_FFFF);
    apb_expect(cal_address(37), MASK_CAL);
    apb_write(map_address(41), 32'hFFFF_FFFF);
    apb_expect(map_address(41), MASK_MAP);
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_STATUS, 32'd0);

    // Outside the map: error in the access phase, reads 0, changes nothing
    foreach (outside[i]) begin
      apb_access(1'b0, 1'b1, outside[i], 32'h0000_1234, data, error, waited, completed);
      if (!completed || !error || waited != 1)
        fail($sformatf("write outside the map at %h: completed %b PSLVERR %b after %0d",
                       outside[i], completed, error, waited));
      apb_access(1'b0, 1'b0, outside[i], '0, data, error, waited, completed);
      if (!completed || !error || waited != 1 || data !== 32'd0)
        fail($sformatf("read outside the map at %h: completed %b PSLVERR %b data %h",
                       outside[i], completed, error, data));
    end
    apb_expect(ADDRESS_THRESHOLD, MASK_THRESHOLD);
    apb_expect(cal_address(37), MASK_CAL);
    apb_expect(map_address(41), MASK_MAP);
    apb_write(ADDRESS_THRESHOLD, 32'h0000_1234);
    apb_expect(ADDRESS_THRESHOLD, 32'h0000_1234);
  endtask

  // Core reset asserted 3 ns after pclk edge start + offset, for 200 ns
  function automatic string outcome(input bit completed, input bit error);
    if (!completed)
      return "none";
    return error ? "PSLVERR" : "OKAY";
  endfunction

  task automatic pulse_core_reset(input int unsigned start, input int offset);
    while (apb_edge < start + offset)
      @(posedge pclk);
    #3;
    core_rst_n    = 1'b0;
    tables_loaded = 1'b0;
    #200;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic settle_after_reset();
    repeat (6)
      @(posedge pclk);
  endtask

  // A write that meets the core reset fails or lands before it, never later
  task automatic table_write_under_core_reset();
    logic [31:0] data;
    bit          error;
    int          waited;
    bit          completed;
    int unsigned start;
    int          entry;
    string       outcomes;

    outcomes = "";
    for (int offset = 0; offset < 12; offset++) begin
      entry = 16 * offset + 9;
      @(posedge pclk);
      start = apb_edge;
      fork
        apb_access(1'b1, 1'b1, cal_address(entry), 32'h0000_005A, data, error, waited, completed);
        pulse_core_reset(start, offset);
      join
      outcomes = {outcomes, $sformatf(" %0d:%s", offset, outcome(completed, error))};
      if (!completed || waited > 15)
        fail($sformatf("table write with a core reset at offset %0d never completed", offset));
      if (offset == 0 && !error)
        fail("table write with a core reset before its setup phase did not fail");
      if (completed && waited + 1 <= offset && error)
        fail($sformatf("table write completed before the core reset at offset %0d failed", offset));
      settle_after_reset();
      if (offset == 0) begin
        apb_expect(ADDRESS_THRESHOLD, 32'd0);
        apb_expect(map_address(41), 32'd0);
        apb_expect(cal_address(37), 32'd0);
      end
      apb_expect(cal_address(entry), 32'd0);
      apb_write(cal_address(entry), 32'h0000_0033);
      apb_expect(cal_address(entry), 32'h0000_0033);
      apb_write(cal_address(entry), 32'h0000_0066);
      repeat (20)
        @(posedge pclk);
      apb_expect(cal_address(entry), 32'h0000_0066);
      apb_expect(cal_address(entry ^ 1), 32'd0);
      apb_expect(cal_address(entry ^ 16), 32'd0);
    end
    $display("table write under core reset, outcome by pclk cycle:%s", outcomes);
  endtask

  // An APB reset lets a crossed write land once, intact, or not at all
  task automatic table_write_under_apb_reset();
    logic [31:0] data;
    bit          error;
    int          waited;
    bit          completed;
    int unsigned start;
    int          entry;
    string       outcomes;

    outcomes = "";
    apb_write(ADDRESS_THRESHOLD, 32'h0000_0ABC);
    apb_write(cal_address(0), 32'h0000_003C);
    for (int offset = 0; offset < 12; offset++) begin
      entry = 16 * offset + 6;
      apb_write(cal_address(entry), 32'h0000_002A);
      apb_write(cal_address(entry ^ 1), 32'h0000_0011);
      @(posedge pclk);
      start = apb_edge;
      fork
        apb_access(1'b1, 1'b1, cal_address(entry), 32'h0000_0055, data, error, waited, completed);
        begin
          while (apb_edge < start + offset)
            @(posedge pclk);
          #3;
          presetn = 1'b0;
          repeat (10) begin
            @(posedge pclk);
            if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
              fail("APB outputs are not low during the APB reset");
          end
          presetn <= 1'b1;
        end
      join
      @(posedge pclk);
      apb_read(cal_address(entry), data);
      outcomes = {outcomes, $sformatf(" %0d:%0h", offset, data)};
      if (data !== 32'h0000_002A && data !== 32'h0000_0055)
        fail($sformatf("entry after an APB reset at offset %0d holds %h", offset, data));
      if (completed && !error && data !== 32'h0000_0055)
        fail($sformatf("completed write lost by an APB reset at offset %0d", offset));
      apb_expect(cal_address(entry ^ 1), 32'h0000_0011);
      apb_expect(cal_address(0), 32'h0000_003C);
      apb_expect(ADDRESS_THRESHOLD, 32'h0000_0ABC);
      apb_write(cal_address(entry), 32'h0000_0077);
      repeat (20)
        @(posedge pclk);
      apb_expect(cal_address(entry), 32'h0000_0077);
    end
    $display("table write under APB reset, entry afterwards by pclk cycle:%s", outcomes);
  endtask

  // A read that meets the core reset fails, or returns the value before it
  task automatic table_read_under_core_reset();
    logic [31:0] data;
    bit          error;
    int          waited;
    bit          completed;
    int unsigned start;
    int          entry;
    string       outcomes;

    outcomes = "";
    for (int offset = 0; offset < 12; offset++) begin
      entry = 16 * offset + 12;
      apb_write(cal_address(entry), 32'h0000_0049);
      @(posedge pclk);
      start = apb_edge;
      fork
        apb_access(1'b1, 1'b0, cal_address(entry), '0, data, error, waited, completed);
        pulse_core_reset(start, offset);
      join
      outcomes = {outcomes, $sformatf(" %0d:%s", offset, outcome(completed, error))};
      if (!completed || waited > 15)
        fail($sformatf("table read with a core reset at offset %0d never completed", offset));
      else if (!error && data !== 32'h0000_0049)
        fail($sformatf("table read with a core reset at offset %0d gave %h without PSLVERR",
                       offset, data));
      settle_after_reset();
      apb_expect(cal_address(entry), 32'd0);
    end
    $display("table read under core reset, outcome by pclk cycle:%s", outcomes);
  endtask

  // In scan mode each reset pin drives its domain without the synchronizer
  task automatic scan_mode_resets();
    logic [31:0] data;
    bit          error;
    int          waited;
    bit          completed;

    @(posedge pclk);
    scan_mode = 1'b1;
    apb_write(cal_address(200), 32'h0000_0021);
    apb_expect(cal_address(200), 32'h0000_0021);

    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (10) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        fail("APB outputs are not low during the APB reset in scan mode");
    end
    presetn <= 1'b1;
    apb_access(1'b1, 1'b0, 12'h008, '0, data, error, waited, completed);
    if (!completed || !error || waited != 1)
      fail($sformatf("access right after the APB reset in scan mode: completed %b PSLVERR %b",
                     completed, error));
    apb_expect(cal_address(200), 32'h0000_0021);

    pulse_core_reset(apb_edge, 1);
    settle_after_reset();
    apb_expect(cal_address(200), 32'd0);
    apb_write(cal_address(200), 32'h0000_0012);
    apb_expect(cal_address(200), 32'h0000_0012);
    @(posedge pclk);
    scan_mode = 1'b0;
  endtask

  task automatic apb_scenarios();
    register_map();
    table_write_under_core_reset();
    table_write_under_apb_reset();
    table_read_under_core_reset();
    scan_mode_resets();
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    if (figures)
      report_figures();
    if (test_name != "apb" && beats_checked == 0 && segment_count > 0)
      fail("no overlay beat was checked");
    $display("%0d overlay beats checked, %0d mismatches", beats_checked, errors);
    foreach (access_phases[i])
      if (access_phases[i] > 0)
        $display("%0d APB accesses completed with an access phase of %0d pclk cycles",
                 access_phases[i], i);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_failure);
    $finish;
  endtask

  initial begin : watchdog
    real limit_ns;

    wait (loaded);
    limit_ns = test_name == "apb" ? 2.0e6 : (real'(run_end) + 20000.0) * period_ns;
    #(limit_ns);
    fail("watchdog: the run did not reach its end");
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
