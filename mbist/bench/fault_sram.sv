// ============================================================================
// fault_sram.sv
// Kit SRAM models with a fault chosen by plusargs
// ============================================================================

// The two macros keep the kit's names and ports and, with no fault set,
// its functional behaviour, test-input multiplexers included. A fault is
// armed in the one instance whose path contains +fault_memory.

// ============================================================================
// Array with two ports and the fault
// ============================================================================

module fault_sram_array #(
  parameter int WIDTH = 64
) (
  input  logic             a_clk,
  input  logic             a_men,
  input  logic             a_wen,
  input  logic             a_ren,
  input  logic [9:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  input  logic [WIDTH-1:0] a_bm,
  output logic [WIDTH-1:0] a_dout,
  input  logic             b_clk,
  input  logic             b_men,
  input  logic             b_wen,
  input  logic             b_ren,
  input  logic [9:0]       b_addr,
  input  logic [WIDTH-1:0] b_din,
  input  logic [WIDTH-1:0] b_bm,
  output logic [WIDTH-1:0] b_dout
);

  // --------------------------------------------------------------------------
  // Fault selection
  // --------------------------------------------------------------------------

  localparam int NONE     = 0;
  localparam int SA0      = 1;
  localparam int SA1      = 2;
  localparam int TF_UP    = 3;
  localparam int TF_DOWN  = 4;
  localparam int AF_ALIAS = 5;
  localparam int AF_MULTI = 6;
  localparam int CF       = 7;
  localparam int READ_SA0 = 8;
  localparam int READ_SA1 = 9;

  localparam int ON_UP     = 0;
  localparam int ON_DOWN   = 1;
  localparam int IN_STATE0 = 2;
  localparam int IN_STATE1 = 3;

  localparam int PORT_ANY = 0;
  localparam int PORT_A   = 1;
  localparam int PORT_B   = 2;

  int          kind       = NONE;
  int          address    = 0;
  int          bit_index  = 0;
  int          address2   = 0;
  int          bit2_index = 0;
  int          port       = PORT_ANY;
  int          trigger    = ON_UP;
  logic        value      = 1'b0;
  bit          invert     = 1'b0;

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len())
      return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // A second fault, named by plusargs that begin with fault2, goes to the
  // instances that the first one leaves
  initial begin : arm
    string path;
    string prefixes [2];
    string prefix;
    string pattern;
    string name;
    string port_name;
    string coupling;

    prefixes = '{"fault", "fault2"};
    path     = $sformatf("%m");
    if ($test$plusargs("fault_list"))
      $display("SRAM %s", path);
    foreach (prefixes[slot_index]) begin
      prefix = prefixes[slot_index];
      if (!$value$plusargs({prefix, "_memory=%s"}, pattern))
        pattern = "";
      if (!$value$plusargs({prefix, "=%s"}, name))
        name = "none";
      if (kind != NONE || name == "none" || !contains(path, pattern))
        continue;
      case (name)
        "sa0":      kind = SA0;
        "sa1":      kind = SA1;
        "tf_up":    kind = TF_UP;
        "tf_down":  kind = TF_DOWN;
        "af_alias": kind = AF_ALIAS;
        "af_multi": kind = AF_MULTI;
        "cf":       kind = CF;
        "read_sa0": kind = READ_SA0;
        "read_sa1": kind = READ_SA1;
        default:    $fatal(1, "unknown fault class %s", name);
      endcase
      void'($value$plusargs({prefix, "_address=%d"}, address));
      void'($value$plusargs({prefix, "_bit=%d"}, bit_index));
      void'($value$plusargs({prefix, "_address2=%d"}, address2));
      void'($value$plusargs({prefix, "_bit2=%d"}, bit2_index));
      if (!$value$plusargs({prefix, "_port=%s"}, port_name))
        port_name = "any";
      port = port_name == "a" ? PORT_A : (port_name == "b" ? PORT_B : PORT_ANY);
      if (!$value$plusargs({prefix, "_coupling=%s"}, coupling))
        coupling = "";
      if (kind == CF) begin
        case (coupling)
          "in_up":     begin trigger = ON_UP;     invert = 1'b1; end
          "in_down":   begin trigger = ON_DOWN;   invert = 1'b1; end
          "id_up_0":   begin trigger = ON_UP;     value = 1'b0; end
          "id_up_1":   begin trigger = ON_UP;     value = 1'b1; end
          "id_down_0": begin trigger = ON_DOWN;   value = 1'b0; end
          "id_down_1": begin trigger = ON_DOWN;   value = 1'b1; end
          "st_0_0":    begin trigger = IN_STATE0; value = 1'b0; end
          "st_0_1":    begin trigger = IN_STATE0; value = 1'b1; end
          "st_1_0":    begin trigger = IN_STATE1; value = 1'b0; end
          "st_1_1":    begin trigger = IN_STATE1; value = 1'b1; end
          default:     $fatal(1, "unknown coupling %s", coupling);
        endcase
      end
      if (address < 0 || address > 1023 || address2 < 0 || address2 > 1023
          || bit_index < 0 || bit_index >= WIDTH || bit2_index < 0 || bit2_index >= WIDTH)
        $fatal(1, "fault outside the array");
      $display("FAULT armed %s %s at %0d.%0d %0d.%0d port %s %s in %s", prefix, name, address,
               bit_index, address2, bit2_index, port_name, coupling, path);
    end
  end

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------

  reg [WIDTH-1:0] memory [0:1023];
  reg [WIDTH-1:0] a_read;
  reg [WIDTH-1:0] b_read;

  assign a_dout = a_read;
  assign b_dout = b_read;

  function automatic bit applies(input int through);
    return kind != NONE && (port == PORT_ANY || port == through);
  endfunction

  function automatic int target(input logic [9:0] word, input int through);
    if (applies(through) && kind == AF_ALIAS && int'(word) == address2)
      return address;
    return int'(word);
  endfunction

  function automatic logic [WIDTH-1:0] read_word(input logic [9:0] word, input int through);
    logic [WIDTH-1:0] data;
    int               slot;

    slot = target(word, through);
    data = memory[slot];
    if (applies(through) && (kind == SA0 || kind == SA1) && slot == address)
      data[bit_index] = kind == SA1;
    if (applies(through) && (kind == READ_SA0 || kind == READ_SA1))
      data[bit_index] = kind == READ_SA1;
    return data;
  endfunction

  // Writes and their coupled cells take effect together at the clock
  // edge, as the kit's non-blocking writes do
  task automatic write_word(input logic [9:0] word, input logic [WIDTH-1:0] data,
                            input logic [WIDTH-1:0] mask, input int through);
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] written;
    int               slot;
    int               victim;
    bit               active;

    active = applies(through);
    slot   = target(word, through);
    previous = memory[slot];
    written  = (previous & ~mask) | (data & mask);
    victim = -1;
    if (active && (kind == SA0 || kind == SA1) && slot == address)
      written[bit_index] = kind == SA1;
    else if (active && kind == TF_UP && slot == address && !previous[bit_index] && written[bit_index])
      written[bit_index] = 1'b0;
    else if (active && kind == TF_DOWN && slot == address && previous[bit_index] && !written[bit_index])
      written[bit_index] = 1'b1;
    else if (active && kind == AF_MULTI && slot == address)
      memory[address2] <= (memory[address2] & ~mask) | (data & mask);
    else if (active && kind == CF) begin
      if (slot == address) begin
        if ((trigger == ON_UP && !previous[bit_index] && written[bit_index])
            || (trigger == ON_DOWN && previous[bit_index] && !written[bit_index])
            || (trigger == IN_STATE0 && !written[bit_index])
            || (trigger == IN_STATE1 && written[bit_index]))
          victim = address2;
      end else if (slot == address2 && (trigger == IN_STATE0 || trigger == IN_STATE1)) begin
        if (memory[address][bit_index] == (trigger == IN_STATE1))
          victim = address2;
      end
      if (victim == slot)
        written[bit2_index] = invert ? ~written[bit2_index] : value;
      else if (victim >= 0)
        memory[victim][bit2_index] <= invert ? ~memory[victim][bit2_index] : value;
    end
    memory[slot] <= written;
  endtask

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  always @(posedge a_clk) begin
    if (a_men == 1'b1 && a_wen == 1'b1) begin
      write_word(a_addr, a_din, a_bm, PORT_A);
      if (a_ren == 1'b1)
        a_read <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    end
    else if (a_men == 1'b1 && a_ren == 1'b1) begin
      a_read <= read_word(a_addr, PORT_A);
    end
  end

  always @(posedge b_clk) begin
    if (b_men == 1'b1 && b_wen == 1'b1) begin
      write_word(b_addr, b_din, b_bm, PORT_B);
      if (b_ren == 1'b1)
        b_read <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    end
    else if (b_men == 1'b1 && b_ren == 1'b1) begin
      b_read <= read_word(b_addr, PORT_B);
    end
  end

endmodule

// ============================================================================
// Single-port 1024x64
// ============================================================================

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  A_CLK,
  input  A_MEN,
  input  A_WEN,
  input  A_REN,
  input  [9:0]  A_ADDR,
  input  [63:0] A_DIN,
  input  A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input  A_BIST_CLK,
  input  A_BIST_EN,
  input  A_BIST_MEN,
  input  A_BIST_WEN,
  input  A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire select = A_BIST_EN == 1'b1;

  fault_sram_array #(.WIDTH(64)) u_array (
    .a_clk  (select ? A_BIST_CLK  : A_CLK),
    .a_men  (select ? A_BIST_MEN  : A_MEN),
    .a_wen  (select ? A_BIST_WEN  : A_WEN),
    .a_ren  (select ? A_BIST_REN  : A_REN),
    .a_addr (select ? A_BIST_ADDR : A_ADDR),
    .a_din  (select ? A_BIST_DIN  : A_DIN),
    .a_bm   (select ? A_BIST_BM   : A_BM),
    .a_dout (A_DOUT),
    .b_clk  (1'b0),
    .b_men  (1'b0),
    .b_wen  (1'b0),
    .b_ren  (1'b0),
    .b_addr (10'd0),
    .b_din  (64'd0),
    .b_bm   (64'd0),
    .b_dout ()
  );

endmodule

// ============================================================================
// Two-port 1024x32
// ============================================================================

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  A_CLK,
  input  A_MEN,
  input  A_WEN,
  input  A_REN,
  input  [9:0]  A_ADDR,
  input  [31:0] A_DIN,
  input  A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input  A_BIST_CLK,
  input  A_BIST_EN,
  input  A_BIST_MEN,
  input  A_BIST_WEN,
  input  A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input  B_CLK,
  input  B_MEN,
  input  B_WEN,
  input  B_REN,
  input  [9:0]  B_ADDR,
  input  [31:0] B_DIN,
  input  B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input  B_BIST_CLK,
  input  B_BIST_EN,
  input  B_BIST_MEN,
  input  B_BIST_WEN,
  input  B_BIST_REN,
  input  [9:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire select_a = A_BIST_EN == 1'b1;
  wire select_b = B_BIST_EN == 1'b1;

  fault_sram_array #(.WIDTH(32)) u_array (
    .a_clk  (select_a ? A_BIST_CLK  : A_CLK),
    .a_men  (select_a ? A_BIST_MEN  : A_MEN),
    .a_wen  (select_a ? A_BIST_WEN  : A_WEN),
    .a_ren  (select_a ? A_BIST_REN  : A_REN),
    .a_addr (select_a ? A_BIST_ADDR : A_ADDR),
    .a_din  (select_a ? A_BIST_DIN  : A_DIN),
    .a_bm   (select_a ? A_BIST_BM   : A_BM),
    .a_dout (A_DOUT),
    .b_clk  (select_b ? B_BIST_CLK  : B_CLK),
    .b_men  (select_b ? B_BIST_MEN  : B_MEN),
    .b_wen  (select_b ? B_BIST_WEN  : B_WEN),
    .b_ren  (select_b ? B_BIST_REN  : B_REN),
    .b_addr (select_b ? B_BIST_ADDR : B_ADDR),
    .b_din  (select_b ? B_BIST_DIN  : B_DIN),
    .b_bm   (select_b ? B_BIST_BM   : B_BM),
    .b_dout (B_DOUT)
  );

endmodule
