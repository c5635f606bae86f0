// ============================================================================
// oxi_line_check.sv
// Line framing and length check of one stream
// ============================================================================

module oxi_line_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic       first,
  input  logic       last,
  output logic       line_start,
  output logic       length_error,
  output logic [9:0] beat
);

  localparam int LINE_BEATS = 960;

  logic       open_q;
  logic [9:0] count_q;
  logic       final_beat;

  // A beat with tuser always opens a line, cutting short any open one
  assign line_start = valid & (~open_q | first);
  assign beat       = line_start ? 10'd0 : count_q;
  assign final_beat = (beat == 10'(LINE_BEATS - 1));

  // Gap, cut line, or tlast off the last beat
  assign length_error = (open_q & ~valid) | (open_q & valid & first) | (valid & (last != final_beat));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q  <= 1'b0;
      count_q <= 10'd0;
    end else begin
      open_q  <= valid & ~last & ~final_beat;
      count_q <= beat + 10'd1;
    end
  end

endmodule
