// ============================================================================
// oxi_mbist_collar_1p.sv
// Memory test collar of a single-port band SRAM
// ============================================================================

module oxi_mbist_collar_1p #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       command_control,
  input  logic [12:0]      command_data,

  output logic             bist_enable,
  output logic             bist_memory_enable,
  output logic             bist_write,
  output logic             bist_read,
  output logic [9:0]       bist_address,
  output logic [WIDTH-1:0] bist_write_data,

  output logic             capture,
  input  logic [WIDTH-1:0] read_data,

  output logic             fail,
  output logic [9:0]       fail_address
);

  logic       enter;
  logic       leave;
  logic       write;
  logic       read;
  logic       value;
  logic [1:0] pass;
  logic [9:0] address;

  assign {enter, leave, write, read} = command_control;
  assign {value, pass, address}      = command_data;

  // Background of bit i at word a in each pass: solid, then checkerboards of
  // single bits, pairs and fours
  function automatic logic [WIDTH-1:0] pattern(logic data, logic [1:0] pass_number, logic word_parity);
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      case (pass_number)
        2'd0:    pattern[bit_index] = data;
        2'd1:    pattern[bit_index] = data ^ word_parity ^ bit_index[0];
        2'd2:    pattern[bit_index] = data ^ word_parity ^ bit_index[1];
        default: pattern[bit_index] = data ^ word_parity ^ bit_index[2];
      endcase
    end
  endfunction

  // --------------------------------------------------------------------------
  // Registers at the macro's test pins
  // --------------------------------------------------------------------------

  logic [12:0] issued_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable        <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write         <= 1'b0;
      bist_read          <= 1'b0;
    end else begin
      if (enter) begin
        bist_enable <= 1'b1;
      end else if (leave) begin
        bist_enable <= 1'b0;
      end
      bist_memory_enable <= write | read;
      bist_write         <= write;
      bist_read          <= read;
    end
  end

  // A background repeats every eight bits, so eight registers drive the
  // data pins
  logic [WIDTH-1:0] write_pattern;
  logic [7:0]       write_class_q;

  assign write_pattern = pattern(value, pass, address[0]);

  always_ff @(posedge clk) begin
    bist_address  <= address;
    write_class_q <= write_pattern[7:0];
    issued_q      <= command_data;
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_write_data
    assign bist_write_data[bit_index] = write_class_q[bit_index % 8];
  end

  // --------------------------------------------------------------------------
  // Compare after the read-data register
  // --------------------------------------------------------------------------

  // The macro reads at the edge after its pins are loaded, and the read-data
  // register takes the word one edge later
  logic        read_1;
  logic        read_2;
  logic [12:0] expected_1;
  logic [12:0] expected_2;
  logic        mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= bist_read;
      read_2 <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    expected_1 <= issued_q;
    expected_2 <= expected_1;
  end

  assign capture  = read_1;
  assign mismatch = read_2 & (read_data != pattern(expected_2[12], expected_2[11:10], expected_2[0]));

  // --------------------------------------------------------------------------
  // Sticky fail flag with the first failing address
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (enter) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (mismatch & ~fail) begin
      fail_address <= expected_2[9:0];
    end
  end

endmodule
