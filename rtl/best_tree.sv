// Lowest of the lanes' costs, ties to the lower lane, two compare-select levels a stage

module best_tree
  import bp_search_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [($clog2(LANES)+1)/2-1:0]    load,
  input  logic [LANES-1:0][COST_W-1:0]      lane_cost,
  output logic [COST_W-1:0]                 best_cost,
  output logic [$clog2(LANES)-1:0]          best_lane
);

  localparam int LEVELS = $clog2(LANES);
  localparam int STAGES = (LEVELS + 1) / 2;

  // Level s has LANES >> s nodes, and a node of level s holds the low s bits
  // of its winner's lane.
  logic [COST_W-1:0] level_cost [LEVELS+1][LANES];
  logic [LEVELS-1:0] level_lane [LEVELS+1][LANES];
  logic [STAGES-1:0] stage_clk;

  for (genvar j = 0; j < LANES; j++) begin : leaf
    assign level_cost[0][j] = lane_cost[j];
    assign level_lane[0][j] = '0;
  end

  for (genvar t = 0; t < STAGES; t++) begin : stage
    clk_gate gate (
      .clk        (clk),
      .enable     (load[t]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[t])
    );
  end

  for (genvar s = 0; s < LEVELS; s++) begin : level
    for (genvar n = 0; n < (LANES >> (s + 1)); n++) begin : node
      logic              take_right;
      logic [COST_W-1:0] cost;
      logic [s:0]        lane;

      assign take_right = level_cost[s][2*n+1] < level_cost[s][2*n];
      assign cost = take_right ? level_cost[s][2*n+1] : level_cost[s][2*n];
      assign lane = (s+1)'((take_right ? level_lane[s][2*n+1] : level_lane[s][2*n]) | (LEVELS'(take_right) << s));

      // registers after every second level and after the last
      if (s % 2 == 1 || s == LEVELS - 1) begin : registered
        logic [COST_W-1:0] cost_q;
        logic [s:0]        lane_q;

        always_ff @(posedge stage_clk[s/2]) begin
          cost_q <= cost;
          lane_q <= lane;
        end

        assign level_cost[s+1][n] = cost_q;
        assign level_lane[s+1][n] = LEVELS'(lane_q);
      end
      else begin : direct
        assign level_cost[s+1][n] = cost;
        assign level_lane[s+1][n] = LEVELS'(lane);
      end
    end
  end

  assign best_cost = level_cost[LEVELS][0];
  assign best_lane = level_lane[LEVELS][0];

endmodule
