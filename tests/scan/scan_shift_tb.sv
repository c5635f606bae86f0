// ============================================================================
// scan_shift_tb.sv
// Marker shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int      CHAINS      = 16;
  localparam int      APB_CHAIN   = 15;
  localparam int      MARKER_BITS = 128;
  localparam int      MAX_LENGTH  = 4096;
  localparam int      MAX_CYCLES  = MAX_LENGTH + MARKER_BITS + 8;
  localparam realtime PERIOD      = 20.0;
  localparam realtime APB_OFFSET  = 5.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        pclk     = 1'b0;
  logic [14:0] core_scan_in = '0;
  logic        apb_scan_in  = 1'b0;
  logic [15:0] scan_out;

  logic        m_ov_tvalid;
  logic        m_ov_tuser;
  logic        m_ov_tlast;
  logic [31:0] m_ov_tdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Mode shift: both resets held off, scan_mode and scan_en high
  darling_oxi dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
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
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     ({apb_scan_in, core_scan_in}),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  initial begin : apb_clock
    #(APB_OFFSET);
    forever #(PERIOD / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  int cycles = 0;
  int expected_length [CHAINS];
  bit   stimulus [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // Each chain gets its own pseudo-random marker, so a crossed or merged
  // chain shows up as a missing marker.
  initial begin : patterns
    logic [31:0] state;
    int          longest;
    int          rises;
    int          falls;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain]))
        $fatal(1, "no expected length for chain %0d", chain);
      if (expected_length[chain] < 1 || expected_length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d: expected length %0d is out of range", chain, expected_length[chain]);
      if (expected_length[chain] > longest)
        longest = expected_length[chain];

      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int bit_index = 0; bit_index < MAX_CYCLES; bit_index++) begin
        stimulus[chain][bit_index] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end

      // Every flop must pass a rise and a fall of the marker
      rises = 0;
      falls = 0;
      for (int bit_index = 1; bit_index < MARKER_BITS; bit_index++) begin
        rises += int'(!stimulus[chain][bit_index - 1] && stimulus[chain][bit_index]);
        falls += int'(stimulus[chain][bit_index - 1] && !stimulus[chain][bit_index]);
      end
      if (rises == 0 || falls == 0)
        $fatal(1, "chain %0d: the marker has %0d rises and %0d falls", chain, rises, falls);
    end
    cycles = longest + MARKER_BITS + 4;

    for (int chain = 0; chain < APB_CHAIN; chain++)
      core_scan_in[chain] = stimulus[chain][0];
    apb_scan_in = stimulus[APB_CHAIN][0];
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Edge count k: after k rising edges the first k marker bits are inside the
  // chain, so a chain of length L shows bit 0 at its output at k = L.
  int core_edges = 0;
  int apb_edges  = 0;

  always @(negedge core_clk) begin
    if (core_edges < cycles) begin
      core_edges = core_edges + 1;
      for (int chain = 0; chain < APB_CHAIN; chain++) begin
        observed[chain][core_edges] = scan_out[chain];
        core_scan_in[chain]         = stimulus[chain][core_edges];
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_edges < cycles) begin
      apb_edges = apb_edges + 1;
      observed[APB_CHAIN][apb_edges] = scan_out[APB_CHAIN];
      apb_scan_in                    = stimulus[APB_CHAIN][apb_edges];
    end
  end

  // ==========================================================================
  // Lengths
  // ==========================================================================

  // Every flop starts unknown, and an unknown output bit never matches
  function automatic int measured_length(input int chain);
    for (int lag = 1; lag + MARKER_BITS <= cycles; lag++) begin
      bit same;
      same = 1'b1;
      for (int bit_index = 0; bit_index < MARKER_BITS && same; bit_index++)
        same = observed[chain][lag + bit_index] === stimulus[chain][bit_index];
      if (same)
        return lag;
    end
    return -1;
  endfunction

  // From the expected length on, every output bit is the one shifted in
  function automatic int wrong_bits(input int chain);
    int count;
    count = 0;
    for (int edge_count = expected_length[chain]; edge_count <= cycles; edge_count++)
      if (observed[chain][edge_count] !== stimulus[chain][edge_count - expected_length[chain]])
        count++;
    return count;
  endfunction

  initial begin : result
    int    failures;
    int    length;
    int    wrong;
    string clock;

    wait (cycles > 0);
    wait (core_edges >= cycles && apb_edges >= cycles);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = measured_length(chain);
      wrong  = wrong_bits(chain);
      clock  = chain == APB_CHAIN ? "pclk    " : "core_clk";
      if (length == expected_length[chain] && wrong == 0) begin
        $display("chain %2d  %s  expected %5d  measured %5d  wrong bits %5d  ok", chain, clock,
                 expected_length[chain], length, wrong);
      end else begin
        failures++;
        $display("chain %2d  %s  expected %5d  measured %5d  wrong bits %5d  FAIL", chain, clock,
                 expected_length[chain], length, wrong);
      end
    end

    if (failures != 0)
      $fatal(1, "SCAN CHECK FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN CHECK PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
