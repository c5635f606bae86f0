// ============================================================================
// oxi_min_select.sv
// Minimum over the lanes and running best of a block
// ============================================================================

module oxi_min_select #(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANES*14-1:0]     lane_sad,
  input  logic                    result_valid,
  input  logic                    result_first,
  input  logic                    result_last,
  input  logic                    result_odd,
  output logic                    vector_valid,
  output logic signed [5:0]       vector_dx,
  output logic signed [4:0]       vector_dy,
  output logic [13:0]             vector_sad
);

  // Missing lanes read as a SAD above any real one, so they never win
  localparam logic [13:0] ABSENT = 14'h3FFF;

  // A node keeps only the lane bits below its level, since the rest is its index
  logic [13:0]        leaf_sad          [32];
  logic [13:0]        level_one_sad     [16];
  logic               level_one_lane    [16];
  logic [13:0]        level_two_sad     [8];
  logic [1:0]         level_two_lane    [8];
  logic [13:0]        stage_one_sad     [8];
  logic [1:0]         stage_one_lane    [8];
  logic [13:0]        level_three_sad   [4];
  logic [2:0]         level_three_lane  [4];
  logic [13:0]        level_four_sad    [2];
  logic [3:0]         level_four_lane   [2];
  logic [13:0]        stage_two_sad     [2];
  logic [3:0]         stage_two_lane    [2];
  logic [13:0]        stage_three_sad;
  logic [4:0]         stage_three_lane;

  logic [3:1]         stage_valid;
  logic [3:1]         stage_first;
  logic [3:1]         stage_last;
  logic [3:1]         stage_odd;

  logic signed [4:0]  candidate_dy;
  logic signed [4:0]  previous_dy;
  logic               replace;
  logic [13:0]        best_sad;
  logic [4:0]         best_lane;
  logic signed [4:0]  best_dy;
  logic               block_done;

  // --------------------------------------------------------------------------
  // Minimum tree, registered after levels 2, 4 and 5
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 32; i++) begin : g_leaf
    if (i < LANES) begin : g_lane
      assign leaf_sad[i] = lane_sad[14*i +: 14];
    end else begin : g_absent
      assign leaf_sad[i] = ABSENT;
    end
  end

  // The lower lane is the earlier candidate, so it keeps a tie
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (leaf_sad[2*i+1] < leaf_sad[2*i]) begin
        level_one_sad[i]  = leaf_sad[2*i+1];
        level_one_lane[i] = 1'b1;
      end else begin
        level_one_sad[i]  = leaf_sad[2*i];
        level_one_lane[i] = 1'b0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (level_one_sad[2*i+1] < level_one_sad[2*i]) begin
        level_two_sad[i]  = level_one_sad[2*i+1];
        level_two_lane[i] = {1'b1, level_one_lane[2*i+1]};
      end else begin
        level_two_sad[i]  = level_one_sad[2*i];
        level_two_lane[i] = {1'b0, level_one_lane[2*i]};
      end
    end
  end

  // Nodes that cover no lane stay constant and get no register
  for (genvar i = 0; i < 8; i++) begin : g_stage_one
    if (4 * i < LANES) begin : g_present
      always_ff @(posedge clk) begin
        stage_one_sad[i]  <= level_two_sad[i];
        stage_one_lane[i] <= level_two_lane[i];
      end
    end else begin : g_absent
      assign stage_one_sad[i]  = ABSENT;
      assign stage_one_lane[i] = '0;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (stage_one_sad[2*i+1] < stage_one_sad[2*i]) begin
        level_three_sad[i]  = stage_one_sad[2*i+1];
        level_three_lane[i] = {1'b1, stage_one_lane[2*i+1]};
      end else begin
        level_three_sad[i]  = stage_one_sad[2*i];
        level_three_lane[i] = {1'b0, stage_one_lane[2*i]};
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (level_three_sad[2*i+1] < level_three_sad[2*i]) begin
        level_four_sad[i]  = level_three_sad[2*i+1];
        level_four_lane[i] = {1'b1, level_three_lane[2*i+1]};
      end else begin
        level_four_sad[i]  = level_three_sad[2*i];
        level_four_lane[i] = {1'b0, level_three_lane[2*i]};
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_stage_two
    if (16 * i < LANES) begin : g_present
      always_ff @(posedge clk) begin
        stage_two_sad[i]  <= level_four_sad[i];
        stage_two_lane[i] <= level_four_lane[i];
      end
    end else begin : g_absent
      assign stage_two_sad[i]  = ABSENT;
      assign stage_two_lane[i] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_two_sad[1] < stage_two_sad[0]) begin
      stage_three_sad  <= stage_two_sad[1];
      stage_three_lane <= {1'b1, stage_two_lane[1]};
    end else begin
      stage_three_sad  <= stage_two_sad[0];
      stage_three_lane <= {1'b0, stage_two_lane[0]};
    end
  end

  // Flags that travel with the tree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      stage_odd   <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], result_valid};
      stage_first <= {stage_first[2:1], result_first};
      stage_last  <= {stage_last[2:1], result_last};
      stage_odd   <= {stage_odd[2:1], result_odd};
    end
  end

  // --------------------------------------------------------------------------
  // Running best of the block
  // --------------------------------------------------------------------------

  // Even blocks step dy from -8 upward and odd blocks from +8 downward
  always_comb begin
    if (stage_first[3]) begin
      candidate_dy = stage_odd[3] ? 5'sd8 : -5'sd8;
    end else if (stage_odd[3]) begin
      candidate_dy = previous_dy - 5'sd1;
    end else begin
      candidate_dy = previous_dy + 5'sd1;
    end
  end

  // On a downward block the new row offset comes first in raster order, so
  // an equal SAD also replaces the best
  always_comb begin
    if (stage_first[3]) begin
      replace = 1'b1;
    end else if (stage_odd[3]) begin
      replace = stage_three_sad <= best_sad;
    end else begin
      replace = stage_three_sad < best_sad;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      previous_dy <= candidate_dy;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3] && replace) begin
      best_sad  <= stage_three_sad;
      best_lane <= stage_three_lane;
      best_dy   <= candidate_dy;
    end
  end

  // --------------------------------------------------------------------------
  // Vector output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done   <= 1'b0;
      vector_valid <= 1'b0;
    end else begin
      block_done   <= stage_valid[3] && stage_last[3];
      vector_valid <= block_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_dx  <= '0;
      vector_dy  <= '0;
      vector_sad <= '0;
    end else if (block_done) begin
      vector_dx  <= 6'(best_lane) - 6'(LANES/2);
      vector_dy  <= best_dy;
      vector_sad <= best_sad;
    end
  end

endmodule
