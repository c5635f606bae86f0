// ============================================================================
// oxi_tb_pkg.sv
// Testbench scene formula and case file layout
// ============================================================================

package oxi_tb_pkg;

  // --------------------------------------------------------------------------
  // Field and register constants
  // --------------------------------------------------------------------------

  localparam int WIDTH       = 960;
  localparam int HEIGHT      = 540;
  localparam int LINE_CYCLES = 1646;
  localparam int LATENCY     = 24 * LINE_CYCLES;
  localparam int ZONES       = 30;

  localparam logic [11:0] ADDRESS_STATUS    = 12'h000;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h004;
  localparam logic [11:0] ADDRESS_CAL       = 12'h400;
  localparam logic [11:0] ADDRESS_MAP       = 12'h800;

  localparam logic [31:0] MASK_STATUS    = 32'h0000_011F;
  localparam logic [31:0] MASK_THRESHOLD = 32'h0000_3FFF;
  localparam logic [31:0] MASK_CAL       = 32'h0000_007F;
  localparam logic [31:0] MASK_MAP       = 32'h00FF_FFFF;

  // --------------------------------------------------------------------------
  // Case records
  // --------------------------------------------------------------------------

  localparam int KIND_NB_LINE    = 1;
  localparam int KIND_WL_LINE    = 2;
  localparam int KIND_CORE_RESET = 3;
  localparam int KIND_APB_RESET  = 4;
  localparam int KIND_PROGRAM    = 5;
  localparam int KIND_STATUS     = 6;
  localparam int KIND_END        = 15;

  localparam int NO_LAST         = 16'hFFFF;
  localparam int SEGMENT_COLOUR  = 1;
  localparam int SEGMENT_DIGEST  = 2;
  localparam int HEADER_FIGURES  = 1;

  localparam int STIMULUS_WORDS  = 1 << 15;
  localparam int EXPECTED_WORDS  = 1 << 18;
  localparam int TABLE_WORDS     = 256 + 64 + 1;

  // --------------------------------------------------------------------------
  // Scene formula
  // --------------------------------------------------------------------------
  // The generator evaluates the same formula in the reference model.

  localparam int ZONE_TEXTURE  = 0;
  localparam int ZONE_FLAT     = 1;
  localparam int ZONE_PERIODIC = 2;
  localparam int ZONE_DARK     = 3;
  localparam int ZONE_SWEEP    = 4;
  localparam int FLAT_LEVEL    = 300;

  int zone_kind [ZONES];

  function automatic logic [31:0] hash32(input logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB352D;
    h = h ^ (h >> 15);
    h = h * 32'h846CA68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [31:0] pixel_hash(input int x, input int y, input int seed,
                                             input int channel);
    logic [11:0] key;
    key = 12'((seed << 2) | channel);
    return hash32(32'(x) | (32'(y) << 10) | (32'(key) << 20));
  endfunction

  function automatic int log_uniform(input logic [31:0] h);
    int p;
    p = int'((h >> 8) % 11);
    if (p == 10)
      return 0;
    return (1 << p) | int'((h >> 12) & ((32'd1 << p) - 1));
  endfunction

  function automatic int bright(input logic [31:0] h);
    int p;
    p = 7 + int'((h >> 8) & 1);
    return (1 << p) | int'((h >> 12) & ((32'd1 << p) - 1));
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int green(input int x, input int y, input int seed);
    case (zone_kind[x / 32])
      ZONE_FLAT:     return FLAT_LEVEL;
      ZONE_PERIODIC: return log_uniform(pixel_hash(x & 3, y & 3, seed, 0));
      ZONE_DARK:     return int'(pixel_hash(x, y, seed, 0) & 1);
      default:       return log_uniform(pixel_hash(x, y, seed, 0));
    endcase
  endfunction

  function automatic int red(input int x, input int y, input int seed);
    logic [31:0] h;
    h = pixel_hash(x, y, seed, 1);
    return zone_kind[x / 32] == ZONE_DARK ? bright(h) : log_uniform(h);
  endfunction

  function automatic int narrowband(input int x, input int y, input int seed);
    logic [31:0] block_hash;
    logic [31:0] h;
    int          dx;
    int          dy;
    int          kind;
    int          tracked;
    int          zone;

    block_hash = pixel_hash(x >> 3, y >> 3, seed, 2);
    dx         = int'(block_hash & 31) - 16;
    dy         = int'((block_hash >> 5) % 17) - 8;
    kind       = int'((block_hash >> 12) & 7);
    tracked    = green(clamp(x + dx, 0, WIDTH - 1), clamp(y + dy, 0, HEIGHT - 1), seed);
    h          = pixel_hash(x, y, seed, 3);
    zone       = zone_kind[x / 32];

    if (zone == ZONE_DARK)
      return bright(h);
    if (kind >= 6 || zone == ZONE_SWEEP)
      return log_uniform(h);
    if (kind == 5)
      return (tracked << 1) > 1023 ? 1023 : tracked << 1;
    if (kind == 4)
      return tracked ^ int'(h & 3);
    return tracked;
  endfunction

  function automatic logic [31:0] digest_step(input logic [31:0] digest, input logic [31:0] word);
    return (digest ^ word) * 32'h0100_0193;
  endfunction

endpackage
