// ============================================================================
// oxi_log2.sv
// Ten-bit value to 4.4 fixed-point log2
// ============================================================================

module oxi_log2 (
  input  logic [9:0] value,
  output logic [7:0] result
);

  logic [3:0]  position;
  logic [13:0] aligned;
  logic [3:0]  index;
  logic [3:0]  fraction;

  // Leading one
  always_comb begin
    position = 4'd0;
    for (int bit_index = 1; bit_index < 10; bit_index++) begin
      if (value[bit_index]) begin
        position = 4'(bit_index);
      end
    end
  end

  // Four bits below the leading one, zero-filled from the right
  assign aligned = {value, 4'b0000} >> position;
  assign index   = aligned[3:0];

  // Fraction table, round(16 log2(1 + i/16))
  always_comb begin
    case (index)
      4'd0:    fraction = 4'd0;
      4'd1:    fraction = 4'd1;
      4'd2:    fraction = 4'd3;
      4'd3:    fraction = 4'd4;
      4'd4:    fraction = 4'd5;
      4'd5:    fraction = 4'd6;
      4'd6:    fraction = 4'd7;
      4'd7:    fraction = 4'd8;
      4'd8:    fraction = 4'd9;
      4'd9:    fraction = 4'd10;
      4'd10:   fraction = 4'd11;
      4'd11:   fraction = 4'd12;
      4'd12:   fraction = 4'd13;
      4'd13:   fraction = 4'd14;
      default: fraction = 4'd15;
    endcase
  end

  assign result = (value == 10'd0) ? 8'd0 : {position, fraction};

endmodule
