// Running best of one cost over a block's candidates

module best_select
  import bp_search_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load,
  input  logic              first,
  input  logic [COST_W-1:0] cand_cost,
  input  logic [VEC_W-1:0]  cand_vec,
  output logic [COST_W-1:0] best_cost,
  output logic [VEC_W-1:0]  best_vec
);

  logic best_clk;
  logic take;

  clk_gate gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (best_clk)
  );

  // Candidates arrive in increasing v, so only a strictly lower cost may
  // replace the best. This loop is a single cycle and must not be retimed.
  assign take = first || (cand_cost < best_cost);

  always_ff @(posedge best_clk) begin
    if (take) begin
      best_cost <= cand_cost;
      best_vec <= cand_vec;
    end
  end

endmodule
