// ============================================================================
// mbist_fault_tb.sv
// Memory test runs on SRAM models with injected faults
// ============================================================================

`timescale 1ns / 1ps

// The run starts one test over the APB and prints what it reads, each read
// with the edge at which it samples its register relative to the START
// landing edge L. mbist/bench/run_faults.py judges the lines against its own
// model of the test. The edges follow the APB crossing rule: the request
// rises at the pclk edge that ends the setup phase, the first synchronizer
// stage takes it at the next core_clk edge, and the access lands or
// samples three edges later.

module mbist_fault_tb;

  localparam logic [11:0] ADDRESS_MBIST_CTRL   = 12'h010;
  localparam logic [11:0] ADDRESS_MBIST_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_MBIST_FAIL   = 12'h018;
  localparam logic [11:0] ADDRESS_MBIST_FIRST  = 12'h01C;

  localparam int TEST_CYCLES      = 40974;
  localparam int MARGIN_PS        = 500;
  localparam int LANDING_AFTER    = 3;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b0;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        m_ov_tvalid;
  logic        m_ov_tuser;
  logic        m_ov_tlast;
  logic [31:0] m_ov_tdata;
  logic [15:0] scan_out;

  darling_oxi dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .s_nb_tvalid (1'b0),
    .s_nb_tuser  (1'b0),
    .s_nb_tlast  (1'b0),
    .s_nb_tdata  (10'd0),
    .s_wl_tvalid (1'b0),
    .s_wl_tuser  (1'b0),
    .s_wl_tlast  (1'b0),
    .s_wl_tdata  (20'd0),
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
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks and edge numbers
  // ==========================================================================

  int          period_ps = 8000;
  int          low_ps    = 4000;
  int unsigned cycle     = 0;
  int unsigned apb_edge  = 0;
  int          errors    = 0;

  initial begin : core_clock
    real period_ns;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    period_ps = int'(period_ns * 1000.0);
    low_ps    = (period_ps + 1) / 2;
    forever begin
      #(real'(low_ps) / 1000.0) core_clk = 1'b1;
      #(real'(period_ps - low_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  // At 8.0 ns and a pclk of exactly 20 ns, two landings are 0, 2 or 3
  // edges apart modulo 5, so edge L + 40,974 is out of reach. +pclk_ps
  // detunes pclk (20,001 ps is 50 ppm slow, inside a crystal's tolerance)
  // so that the crossing drifts through every phase.
  int APB_FIRST_PS  = 10000;
  int APB_PERIOD_PS = 20000;

  initial begin : apb_clock
    if (!$value$plusargs("pclk_ps=%d", APB_PERIOD_PS))
      APB_PERIOD_PS = 20000;
    APB_FIRST_PS = APB_PERIOD_PS / 2;
    forever begin
      #(real'(APB_PERIOD_PS / 2) / 1000.0) pclk = 1'b1;
      #(real'(APB_PERIOD_PS - APB_PERIOD_PS / 2) / 1000.0) pclk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    apb_edge <= apb_edge + 1;

  function automatic longint core_edge_ps(input longint index);
    return longint'(low_ps) + index * longint'(period_ps);
  endfunction

  // Core edge at which an access whose psel rises after pclk edge e lands
  function automatic longint landing(input longint e);
    longint request_ps;
    request_ps = APB_FIRST_PS + (e + 1) * APB_PERIOD_PS;
    return (request_ps - low_ps) / period_ps + 1 + LANDING_AFTER;
  endfunction

  function automatic bit clear(input longint e);
    longint request_ps;
    longint taken;
    request_ps = APB_FIRST_PS + (e + 1) * APB_PERIOD_PS;
    taken      = (request_ps - low_ps) / period_ps + 1;
    return core_edge_ps(taken) - request_ps >= MARGIN_PS
           && request_ps - core_edge_ps(taken - 1) >= MARGIN_PS;
  endfunction

  // The first clear pclk edge from e on whose access lands at target, or -1
  function automatic longint edge_for(input longint e, input longint target);
    for (longint k = e; landing(k) <= target; k++)
      if (landing(k) == target && clear(k))
        return k;
    return -1;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("FAULT BENCH ERROR %s", message);
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  // psel rises just after pclk edge e, which must not have passed
  task automatic access(input longint e, input bit write, input logic [11:0] address,
                        input logic [31:0] data, output logic [31:0] read_data);
    int waited;

    if (apb_edge > e)
      fail($sformatf("access to %h planned after pclk edge %0d came late", address, e));
    while (apb_edge < e)
      @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 20);
    read_data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || waited > 15)
      fail($sformatf("access to %h: pready %b pslverr %b after %0d cycles", address, apb_pready,
                     apb_pslverr, waited));
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // The next clear pclk edge after the bus is free
  function automatic longint next_edge();
    longint e;
    e = longint'(apb_edge) + 1;
    while (!clear(e))
      e++;
    return e;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  longint start_edge;
  longint test_start;

  task automatic read_at(input longint e, input string label, input longint origin,
                         input logic [11:0] address);
    logic [31:0] data;
    access(e, 1'b0, address, 32'd0, data);
    $display("%s %0d %h %h", label, landing(e) - origin, address, data);
  endtask

  task automatic read_results(input string label);
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] first;
    access(next_edge(), 1'b0, ADDRESS_MBIST_STATUS, 32'd0, status);
    access(next_edge(), 1'b0, ADDRESS_MBIST_FAIL, 32'd0, fail_bits);
    access(next_edge(), 1'b0, ADDRESS_MBIST_FIRST, 32'd0, first);
    $display("%s %h %h %h", label, status, fail_bits, first);
  endtask

  // Back-to-back reads of MBIST_FAIL and MBIST_FIRST that sample from
  // origin + from to origin + to
  task automatic poll(input longint origin, input int from, input int to);
    longint e;
    bit     which;

    e = next_edge();
    while (landing(e) < origin + from)
      e++;
    which = 1'b0;
    while (landing(e) <= origin + to) begin
      if (clear(e)) begin
        read_at(e, "POLL", origin, which ? ADDRESS_MBIST_FIRST : ADDRESS_MBIST_FAIL);
        which = ~which;
        e = next_edge();
      end else
        e++;
    end
  endtask

  initial begin : run
    logic [31:0] data;
    int          probe;
    int          restart;
    int          poll_from;
    int          poll_to;
    longint      probe_edge;
    longint      e;
    longint      second;

    if (!$value$plusargs("probe=%d", probe))
      probe = 0;
    if (!$value$plusargs("restart=%d", restart))
      restart = 0;
    if (!$value$plusargs("poll_from=%d", poll_from))
      poll_from = 0;
    if (!$value$plusargs("poll_to=%d", poll_to))
      poll_to = -1;
    if ($test$plusargs("fault_list")) begin
      #1;
      $finish;
    end

    // Resets held from the start, APB first
    repeat (10)
      @(posedge pclk);
    presetn <= 1'b1;
    while (cycle < 40)
      @(posedge core_clk);
    core_rst_n <= 1'b1;
    while (cycle < 120)
      @(posedge core_clk);

    // START on the first edge from which the probe or restart edge is
    // reached exactly
    e = next_edge();
    probe_edge = -1;
    for (int tries = 0; tries < 400; tries++, e++) begin
      if (!clear(e))
        continue;
      if (probe == 0 && restart == 0)
        break;
      probe_edge = edge_for(e + longint'(probe + restart) * period_ps / APB_PERIOD_PS - 10,
                            landing(e) + probe + restart);
      if (probe_edge >= 0)
        break;
    end
    if ((probe != 0 || restart != 0) && probe_edge < 0) begin
      fail("no pclk edge reaches the probe edge at this period");
      $display("FAULT BENCH END errors %0d", errors);
      $finish;
    end
    start_edge = e;
    test_start = landing(e);
    access(e, 1'b1, ADDRESS_MBIST_CTRL, 32'hFFFF_FFFF, data);
    $display("START L %0d period_ps %0d", test_start, period_ps);
    read_at(next_edge(), "EARLY", test_start, ADDRESS_MBIST_STATUS);
    read_at(next_edge(), "EARLY", test_start, ADDRESS_MBIST_FAIL);
    if (poll_to >= 0)
      poll(test_start, poll_from, poll_to);

    if (probe != 0) begin
      read_at(probe_edge, "PROBE", test_start, ADDRESS_MBIST_STATUS);
      while (cycle < test_start + TEST_CYCLES + 100)
        @(posedge core_clk);
      read_results("RESULT");
    end else if (restart != 0) begin
      // A START at the edge at which BUSY falls changes nothing, one an
      // edge later starts a new test that clears the failures first
      access(probe_edge, 1'b1, ADDRESS_MBIST_CTRL, 32'h0000_0001, data);
      second = landing(probe_edge);
      $display("RESTART %0d", second - test_start);
      read_at(next_edge(), "AGAIN", second, ADDRESS_MBIST_STATUS);
      read_at(next_edge(), "AGAIN", second, ADDRESS_MBIST_FAIL);
      read_at(next_edge(), "AGAIN", second, ADDRESS_MBIST_FIRST);
      while (cycle < (restart > TEST_CYCLES ? second : test_start) + TEST_CYCLES + 100)
        @(posedge core_clk);
      read_results("RESULT");
    end else begin
      while (cycle < test_start + TEST_CYCLES + 100)
        @(posedge core_clk);
      read_results("RESULT");
    end
    $display("FAULT BENCH END errors %0d", errors);
    $finish;
  end

  initial begin : watchdog
    #(3.0e6);
    fail("watchdog");
    $display("FAULT BENCH END errors %0d", errors);
    $finish;
  end

endmodule
