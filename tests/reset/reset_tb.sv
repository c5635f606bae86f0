// ============================================================================
// reset_tb.sv
// Known outputs after both resets from an unknown state
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

  localparam realtime CORE_PERIOD   = 9.009;
  localparam realtime APB_PERIOD    = 20.0;
  localparam realtime APB_OFFSET    = 3.3;
  localparam realtime RESET_LENGTH  = 200.0;
  localparam int      CHECK_CYCLES  = 1500;
  localparam int      LINE_BEATS    = 960;
  localparam int      READY_LIMIT   = 64;
  localparam int      SHOWN_LIMIT   = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'bx;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'bx;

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
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin : apb_clock
    #(APB_OFFSET);
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  bit checking     = 1'b0;
  bit scan_checked = 1'b1;
  int unknown      = 0;
  int core_samples = 0;
  int apb_samples  = 0;
  int transfers    = 0;

  function automatic void expect_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= SHOWN_LIMIT)
        $error("%0t %s is unknown (%b)", $realtime, name, value);
    end
  endfunction

  task automatic in_reset_sample();
    expect_known("m_ov_tvalid", 32'(m_ov_tvalid));
    expect_known("m_ov_tuser",  32'(m_ov_tuser));
    expect_known("m_ov_tlast",  32'(m_ov_tlast));
    expect_known("m_ov_tdata",  m_ov_tdata);
    expect_known("apb_pready",  32'(apb_pready));
    expect_known("apb_pslverr", 32'(apb_pslverr));
    expect_known("apb_prdata",  apb_prdata);
    if (scan_checked)
      expect_known("scan_out", 32'(scan_out));
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      expect_known("m_ov_tvalid", 32'(m_ov_tvalid));
      expect_known("m_ov_tuser",  32'(m_ov_tuser));
      expect_known("m_ov_tlast",  32'(m_ov_tlast));
      expect_known("m_ov_tdata",  m_ov_tdata);
      if (scan_checked)
        expect_known("scan_out", 32'(scan_out));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_samples++;
      expect_known("apb_pready",  32'(apb_pready));
      expect_known("apb_pslverr", 32'(apb_pslverr));
      expect_known("apb_prdata",  apb_prdata);
    end
  end

  // ==========================================================================
  // Traffic after reset
  // ==========================================================================

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;

    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < READY_LIMIT);
    if (apb_pready !== 1'b1)
      $error("%0t no apb_pready for the access to 0x%03h", $realtime, address);
    else
      transfers++;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic video_line(input bit field_start);
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      @(posedge core_clk);
      s_nb_tvalid <= 1'b1;
      s_nb_tuser  <= field_start && beat == 0;
      s_nb_tlast  <= beat == LINE_BEATS - 1;
      s_nb_tdata  <= 10'(beat * 7 + 100);
      s_wl_tvalid <= 1'b1;
      s_wl_tuser  <= field_start && beat == 0;
      s_wl_tlast  <= beat == LINE_BEATS - 1;
      s_wl_tdata  <= {10'(beat * 3 + 400), 10'(beat * 5 + 200)};
    end
    @(posedge core_clk);
    s_nb_tvalid <= 1'b0;
    s_nb_tuser  <= 1'b0;
    s_nb_tlast  <= 1'b0;
    s_wl_tvalid <= 1'b0;
    s_wl_tuser  <= 1'b0;
    s_wl_tlast  <= 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : sequence_run
    // With the scan chains stitched, each scan_out is the last flop of its
    // chain, which can be a data register without a reset, so it stays
    // unknown in functional mode by design.
    if ($test$plusargs("stitched_scan"))
      scan_checked = 1'b0;

    // Assert both resets by an edge, so that every asynchronous clear acts,
    // and sample once before the first clock edge. An output register
    // without a reset reloads from reset state at the first edge, so only
    // this sample sees it.
    #1;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    #1;
    in_reset_sample();

    // Both resets at their minimum length, released apart from any edge
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    checking   = 1'b1;

    fork
      video_line(1'b1);
      begin
        apb_transfer(1'b1, 12'h004, 32'h0000_1234);
        apb_transfer(1'b0, 12'h004, 32'h0);
        apb_transfer(1'b0, 12'h000, 32'h0);
        apb_transfer(1'b1, 12'h800, 32'h00A5_5A3C);
        apb_transfer(1'b0, 12'h800, 32'h0);
        apb_transfer(1'b0, 12'h00C, 32'h0);
      end
    join

    while (core_samples < CHECK_CYCLES)
      @(negedge core_clk);
    checking = 1'b0;

    if (unknown == 0 && transfers == 6)
      $display("RESET CHECK PASS: 1 sample in reset, %0d core and %0d pclk samples after it, %0d transfers, scan_out %s",
               core_samples, apb_samples, transfers, scan_checked ? "checked" : "unchecked");
    else
      $error("RESET CHECK FAIL: %0d unknown samples, %0d of 6 transfers", unknown, transfers);
    $finish;
  end

endmodule
