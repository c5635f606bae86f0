// ============================================================================
// oxi_mbist_sequencer.sv
// Memory test sequencer and its registers
// ============================================================================

module oxi_mbist_sequencer #(
  parameter int RESULTS = 13
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                register_write,
  input  logic [11:0]         register_address,
  input  logic [31:0]         register_write_data,
  output logic [31:0]         register_value,

  output logic                hold,
  output logic [3:0]          command_control,
  output logic [12:0]         command_data,

  input  logic [RESULTS-1:0]  result_fail,
  input  logic [9:0]          result_address
);

  localparam logic [11:0] CTRL_ADDRESS   = 12'h010;
  localparam logic [11:0] STATUS_ADDRESS = 12'h014;
  localparam logic [11:0] FAIL_ADDRESS   = 12'h018;
  localparam logic [11:0] FIRST_ADDRESS  = 12'h01C;

  // Schedule in cycles after the start lands. Commands leave the sequencer
  // one cycle after their slot and return as results nine cycles later.
  localparam logic [15:0] ENTER_SLOT   = 16'd0;
  localparam logic [15:0] FIRST_ACCESS = 16'd4;
  localparam logic [15:0] EXIT_SLOT    = 16'd40967;
  localparam logic [15:0] FIRST_RESULT = 16'd6;
  localparam logic [15:0] LAST_RESULT  = 16'd40972;
  localparam logic [15:0] LAST_SLOT    = 16'd40973;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // --------------------------------------------------------------------------
  // Start and state
  // --------------------------------------------------------------------------

  logic               start;
  logic               busy_q;
  logic               done_q;
  logic               passed_q;
  logic               hold_q;
  logic [15:0]        slot_q;
  logic [RESULTS-1:0] fail_q;

  assign start = register_write & (register_address == CTRL_ADDRESS) & register_write_data[0] & ~busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      passed_q <= 1'b0;
      hold_q <= 1'b0;
      slot_q <= 16'd0;
    end else if (start) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      passed_q <= 1'b0;
      hold_q <= 1'b1;
      slot_q <= 16'd0;
    end else if (busy_q) begin
      slot_q <= slot_q + 16'd1;
      if (slot_q == LAST_SLOT) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
        passed_q <= ~|fail_q;
      end
    end
  end

  assign hold = hold_q;

  // --------------------------------------------------------------------------
  // March C- passes
  // --------------------------------------------------------------------------

  // Each pass runs six elements over the words: the first and last write or
  // read once a word, the four between read and then write, the third and
  // fourth from the top word down.
  logic       accessing_q;
  logic [1:0] pass_q;
  logic [2:0] element_q;
  logic [9:0] word_q;
  logic       second_q;
  logic       paired;
  logic       element_end;
  logic       descending;
  logic [9:0] address;

  assign paired      = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign element_end = (word_q == 10'd1023) & (second_q | ~paired);
  assign descending  = (element_q == 3'd3) | (element_q == 3'd4);
  assign address     = descending ? ~word_q : word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accessing_q  <= 1'b0;
      pass_q <= 2'd0;
      element_q    <= 3'd0;
      word_q       <= 10'd0;
      second_q     <= 1'b0;
    end else if (start) begin
      accessing_q  <= 1'b0;
      pass_q <= 2'd0;
      element_q    <= 3'd0;
      word_q       <= 10'd0;
      second_q     <= 1'b0;
    end else if (busy_q & (slot_q == FIRST_ACCESS - 16'd1)) begin
      accessing_q <= 1'b1;
    end else if (accessing_q) begin
      second_q <= paired & ~second_q;
      if (~paired | second_q) begin
        word_q <= word_q + 10'd1;
      end
      if (element_end) begin
        element_q <= (element_q == LAST_ELEMENT) ? 3'd0 : element_q + 3'd1;
        if (element_q == LAST_ELEMENT) begin
          pass_q <= pass_q + 2'd1;
          accessing_q  <= (pass_q != 2'd3);
        end
      end
    end
  end

  // The first operation of a paired element reads the value that the
  // element before left, the second writes its inverse
  logic write_op;
  logic read_op;
  logic value;

  assign write_op = accessing_q & ((element_q == 3'd0) | (paired & second_q));
  assign read_op  = accessing_q & ~write_op;

  always_comb begin
    case (element_q)
      3'd0:    value = 1'b0;
      3'd1:    value = second_q;
      3'd2:    value = ~second_q;
      3'd3:    value = second_q;
      3'd4:    value = ~second_q;
      default: value = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  logic enter;
  logic leave;

  assign enter = busy_q & (slot_q == ENTER_SLOT);
  assign leave = busy_q & (slot_q == EXIT_SLOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_control <= 4'd0;
    end else begin
      command_control <= {enter, leave, write_op, read_op};
    end
  end

  always_ff @(posedge clk) begin
    command_data <= {value, pass_q, address};
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic               collecting;
  logic               first_valid_q;
  logic [3:0]         first_memory_q;
  logic               first_port_q;
  logic [9:0]         first_address_q;
  logic [3:0]         lowest;

  assign collecting = busy_q & (slot_q >= FIRST_RESULT) & (slot_q <= LAST_RESULT);

  always_comb begin
    lowest = 4'd0;
    for (int index = RESULTS - 1; index >= 0; index--) begin
      if (result_fail[index]) begin
        lowest = 4'(index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q          <= '0;
      first_valid_q   <= 1'b0;
      first_memory_q  <= 4'd0;
      first_port_q    <= 1'b0;
      first_address_q <= 10'd0;
    end else if (start) begin
      fail_q          <= '0;
      first_valid_q   <= 1'b0;
      first_memory_q  <= 4'd0;
      first_port_q    <= 1'b0;
      first_address_q <= 10'd0;
    end else if (collecting) begin
      fail_q <= result_fail;
      if (~first_valid_q & |result_fail) begin
        first_valid_q   <= 1'b1;
        first_memory_q  <= (lowest == 4'(RESULTS - 1)) ? lowest - 4'd1 : lowest;
        first_port_q    <= (lowest == 4'(RESULTS - 1));
        first_address_q <= result_address;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register read values
  // --------------------------------------------------------------------------

  always_comb begin
    register_value = 32'd0;
    if (register_address == STATUS_ADDRESS) begin
      register_value = {28'd0, hold_q, passed_q, done_q, busy_q};
    end else if (register_address == FAIL_ADDRESS) begin
      register_value = 32'(fail_q);
    end else if (register_address == FIRST_ADDRESS) begin
      register_value = {first_valid_q, 11'd0, first_memory_q, 3'd0, first_port_q, 2'd0, first_address_q};
    end
  end

endmodule
