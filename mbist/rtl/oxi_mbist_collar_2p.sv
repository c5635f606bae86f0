// ============================================================================
// oxi_mbist_collar_2p.sv
// Memory test collar of the two-port line store
// ============================================================================

module oxi_mbist_collar_2p #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       command_control,
  input  logic [12:0]      command_data,

  output logic             bist_enable,
  output logic             bist_a_memory_enable,
  output logic             bist_a_write,
  output logic             bist_a_read,
  output logic             bist_b_memory_enable,
  output logic             bist_b_write,
  output logic [9:0]       bist_address,
  output logic [WIDTH-1:0] bist_write_data,

  output logic             capture,
  input  logic [WIDTH-1:0] read_data,

  output logic [1:0]       fail,
  output logic [19:0]      fail_address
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

  // Passes 0 and 1 write on port A, passes 2 and 3 on port B, and every read
  // is on port A, the port that the video path reads. Odd passes run the
  // checkerboard, even ones the solid background.
  function automatic logic [WIDTH-1:0] pattern(logic data, logic checkerboard, logic word_parity);
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      pattern[bit_index] = data ^ (checkerboard & (word_parity ^ bit_index[0]));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Registers at the macro's test pins
  // --------------------------------------------------------------------------

  logic [12:0] issued_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable          <= 1'b0;
      bist_a_memory_enable <= 1'b0;
      bist_a_write         <= 1'b0;
      bist_a_read          <= 1'b0;
      bist_b_memory_enable <= 1'b0;
      bist_b_write         <= 1'b0;
    end else begin
      if (enter) begin
        bist_enable <= 1'b1;
      end else if (leave) begin
        bist_enable <= 1'b0;
      end
      bist_a_memory_enable <= (write & ~pass[1]) | read;
      bist_a_write         <= write & ~pass[1];
      bist_a_read          <= read;
      bist_b_memory_enable <= write & pass[1];
      bist_b_write         <= write & pass[1];
    end
  end

  // A background repeats every two bits, so two registers drive the data
  // pins of both ports
  logic [WIDTH-1:0] write_pattern;
  logic [1:0]       write_class_q;

  assign write_pattern = pattern(value, pass[0], address[0]);

  always_ff @(posedge clk) begin
    bist_address  <= address;
    write_class_q <= write_pattern[1:0];
    issued_q      <= command_data;
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_write_data
    assign bist_write_data[bit_index] = write_class_q[bit_index % 2];
  end

  // --------------------------------------------------------------------------
  // Compare after the read-data register
  // --------------------------------------------------------------------------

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
      read_1 <= bist_a_read;
      read_2 <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    expected_1 <= issued_q;
    expected_2 <= expected_1;
  end

  assign capture  = read_1;
  assign mismatch = read_2 & (read_data != pattern(expected_2[12], expected_2[10], expected_2[0]));

  // --------------------------------------------------------------------------
  // Sticky fail flags, port A then port B, with their first addresses
  // --------------------------------------------------------------------------

  logic [1:0] failing;

  assign failing = {mismatch & expected_2[11], mismatch & ~expected_2[11]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 2'd0;
    end else if (enter) begin
      fail <= 2'd0;
    end else begin
      fail <= fail | failing;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (failing[port] & ~fail[port]) begin
        fail_address[10*port +: 10] <= expected_2[9:0];
      end
    end
  end

endmodule
