// ============================================================================
// sram_compare_tb.sv
// Random stimulus digest of both SRAM macros
// ============================================================================

`timescale 1ns / 1ps

// Built once with the kit's models and once with the fault models, the
// run prints the same digests when the two behave alike. Clocks, test
// enables and controls are random, and addresses mostly fall in a few
// words so that reads meet earlier writes.

module sram_compare_tb;

  localparam int STEPS = 400000;

  logic        a_clk, a_men, a_wen, a_ren, a_bist_clk, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren;
  logic [9:0]  a_addr, a_bist_addr;
  logic [63:0] a_din, a_bm, a_bist_din, a_bist_bm, a_dout;

  logic        p_clk, p_men, p_wen, p_ren, p_bist_clk, p_bist_en, p_bist_men, p_bist_wen, p_bist_ren;
  logic        q_clk, q_men, q_wen, q_ren, q_bist_clk, q_bist_en, q_bist_men, q_bist_wen, q_bist_ren;
  logic [9:0]  p_addr, p_bist_addr, q_addr, q_bist_addr;
  logic [31:0] p_din, p_bm, p_bist_din, p_bist_bm, p_dout;
  logic [31:0] q_din, q_bm, q_bist_din, q_bist_bm, q_dout;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_single (
    .A_CLK (a_clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (a_ren), .A_ADDR (a_addr),
    .A_DIN (a_din), .A_DLY (1'b1), .A_DOUT (a_dout), .A_BM (a_bm),
    .A_BIST_CLK (a_bist_clk), .A_BIST_EN (a_bist_en), .A_BIST_MEN (a_bist_men),
    .A_BIST_WEN (a_bist_wen), .A_BIST_REN (a_bist_ren), .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN (a_bist_din), .A_BIST_BM (a_bist_bm)
  );

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_dual (
    .A_CLK (p_clk), .A_MEN (p_men), .A_WEN (p_wen), .A_REN (p_ren), .A_ADDR (p_addr),
    .A_DIN (p_din), .A_DLY (1'b1), .A_DOUT (p_dout), .A_BM (p_bm),
    .A_BIST_CLK (p_bist_clk), .A_BIST_EN (p_bist_en), .A_BIST_MEN (p_bist_men),
    .A_BIST_WEN (p_bist_wen), .A_BIST_REN (p_bist_ren), .A_BIST_ADDR (p_bist_addr),
    .A_BIST_DIN (p_bist_din), .A_BIST_BM (p_bist_bm),
    .B_CLK (q_clk), .B_MEN (q_men), .B_WEN (q_wen), .B_REN (q_ren), .B_ADDR (q_addr),
    .B_DIN (q_din), .B_DLY (1'b1), .B_DOUT (q_dout), .B_BM (q_bm),
    .B_BIST_CLK (q_bist_clk), .B_BIST_EN (q_bist_en), .B_BIST_MEN (q_bist_men),
    .B_BIST_WEN (q_bist_wen), .B_BIST_REN (q_bist_ren), .B_BIST_ADDR (q_bist_addr),
    .B_BIST_DIN (q_bist_din), .B_BIST_BM (q_bist_bm)
  );

  // --------------------------------------------------------------------------
  // Stimulus from a counter hash, the same in every build
  // --------------------------------------------------------------------------

  logic [31:0] state = 32'h1234_5678;

  function automatic logic [31:0] next(inout logic [31:0] s);
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic logic [9:0] near_address(inout logic [31:0] s);
    logic [31:0] r;
    r = next(s);
    return r[31:29] == 3'd0 ? r[9:0] : {7'd0, r[2:0]};
  endfunction

  function automatic logic [63:0] mask(inout logic [31:0] s);
    logic [31:0] r;
    r = next(s);
    return r[1:0] == 2'd0 ? {next(s), next(s)} : 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  // Each control toggles rarely, a clock about every other step
  task automatic step(inout logic [31:0] s);
    logic [31:0] r;
    r = next(s);
    a_clk      = r[0];
    a_bist_clk = r[1];
    p_clk      = r[2];
    p_bist_clk = r[3];
    q_clk      = r[4];
    q_bist_clk = r[5];
    r = next(s);
    if (r[3:0] == 4'd0) a_bist_en = ~a_bist_en;
    if (r[7:4] == 4'd0) p_bist_en = ~p_bist_en;
    if (r[11:8] == 4'd0) q_bist_en = ~q_bist_en;
    {a_men, a_wen, a_ren, a_bist_men, a_bist_wen, a_bist_ren} = r[17:12];
    {p_men, p_wen, p_ren, p_bist_men, p_bist_wen, p_bist_ren} = r[23:18];
    {q_men, q_wen, q_ren, q_bist_men, q_bist_wen, q_bist_ren} = r[29:24];
    a_addr      = near_address(s);
    a_bist_addr = near_address(s);
    p_addr      = near_address(s);
    p_bist_addr = near_address(s);
    q_addr      = near_address(s);
    q_bist_addr = near_address(s);
    a_din       = {next(s), next(s)};
    a_bist_din  = {next(s), next(s)};
    p_din       = next(s);
    p_bist_din  = next(s);
    q_din       = next(s);
    q_bist_din  = next(s);
    a_bm        = mask(s);
    a_bist_bm   = mask(s);
    p_bm        = mask(s)[31:0];
    p_bist_bm   = mask(s)[31:0];
    q_bm        = mask(s)[31:0];
    q_bist_bm   = mask(s)[31:0];
  endtask

  // --------------------------------------------------------------------------
  // Digest of the outputs after each step
  // --------------------------------------------------------------------------

  // Four-state runs fold unknown bits in apart from ones
  function automatic logic [31:0] fold(input logic [31:0] digest, input logic [63:0] word);
    logic [63:0] ones;
    logic [63:0] unknown;
    for (int i = 0; i < 64; i++) begin
      ones[i]    = word[i] === 1'b1;
      unknown[i] = word[i] !== 1'b0 && word[i] !== 1'b1;
    end
    digest = (digest ^ ones[31:0]) * 32'h0100_0193;
    digest = (digest ^ ones[63:32]) * 32'h0100_0193;
    digest = (digest ^ unknown[31:0]) * 32'h0100_0193;
    return (digest ^ unknown[63:32]) * 32'h0100_0193;
  endfunction

  initial begin : run
    logic [31:0] digest;
    logic [31:0] s;

    s         = state;
    digest    = 32'h811C_9DC5;
    a_bist_en = 1'b0;
    p_bist_en = 1'b0;
    q_bist_en = 1'b0;
    for (int i = 0; i < STEPS; i++) begin
      step(s);
      #1;
      digest = fold(digest, a_dout);
      digest = fold(digest, {p_dout, q_dout});
      if (i % 50000 == 49999)
        $display("DIGEST %0d %h", i + 1, digest);
    end
    $display("DIGEST end %h", digest);
    $finish;
  end

endmodule
