// One candidate lane. Lane LANE scores vector v = LANES * c + LANE against all
// four partitions of the block in three stages: absolute differences summed per
// pixel column of both lines, the partition SADs with lambda * bits(v), and then
// the four partition costs and two shared costs. Every stage loads only in
// cycles that carry a candidate.

module sad_lane
  import bp_search_pkg::*;
#(
  parameter int LANE = 0
)
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [2:0]                 load,
  input  logic [VEC_W-$clog2(LANES)-1:0] base_s1,
  input  logic [LAMBDA_W-1:0]        lambda_s1,
  input  logic [16*PIX_W-1:0]        cur_pix,
  input  logic [16*PIX_W-1:0]        ref_pix,
  output logic [3:0][COST_W-1:0]     part_cost,
  output logic [1:0][COST_W-1:0]     pair_cost
);

  localparam int LANE_W = $clog2(LANES);
  localparam int COLUMN_SAD_W = COMP_W + 3;
  localparam int LAMBDA_BITS_W = LAMBDA_W + 4;

  logic [2:0]                        stage_clk;
  logic [VEC_W-1:0]                  vec;
  logic [3:0]                        vec_bits;
  logic [7:0][COLUMN_SAD_W-1:0]      column_sad;
  logic [7:0][COLUMN_SAD_W-1:0]      column_sad_q;
  logic [3:0][SAD_W-1:0]             sad_q;
  logic [LAMBDA_BITS_W-1:0]          lambda_bits_q;

  for (genvar s = 0; s < 3; s++) begin : stage
    clk_gate gate (
      .clk        (clk),
      .enable     (load[s]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );
  end

  // absolute differences, summed per column of both lines
  // Each |a - b| enters the sum as a one's complement term plus its carry, so
  // that the increment joins the adder tree instead of a second carry chain.
  always_comb begin
    logic [COMP_W-1:0] cur_comp;
    logic [COMP_W-1:0] ref_comp;
    logic [COMP_W:0]   diff;

    for (int x = 0; x < 8; x++) begin
      column_sad[x] = '0;
      for (int l = 0; l < 2; l++) begin
        for (int c = 0; c < 3; c++) begin
          cur_comp = cur_pix[(8*l + x)*PIX_W + c*COMP_W +: COMP_W];
          ref_comp = ref_pix[(8*l + x)*PIX_W + c*COMP_W +: COMP_W];
          diff = {1'b0, cur_comp} + {1'b0, ~ref_comp};
          column_sad[x] = column_sad[x] + COLUMN_SAD_W'(diff[COMP_W-1:0] ^ {COMP_W{~diff[COMP_W]}}) + COLUMN_SAD_W'(diff[COMP_W]);
        end
      end
    end
  end

  always_ff @(posedge stage_clk[0])
    column_sad_q <= column_sad;

  // vector and its length, one stage behind the candidate bus
  assign vec = {base_s1, LANE_W'(LANE)};

  vector_bits vec_length (
    .vec (vec),
    .bits(vec_bits)
  );

  // partition SADs, columns 2p and 2p + 1
  always_ff @(posedge stage_clk[1]) begin
    for (int p = 0; p < 4; p++)
      sad_q[p] <= SAD_W'(column_sad_q[2*p]) + SAD_W'(column_sad_q[2*p+1]);
    lambda_bits_q <= lambda_s1 * vec_bits;
  end

  // partition and shared costs
  always_ff @(posedge stage_clk[2]) begin
    for (int p = 0; p < 4; p++)
      part_cost[p] <= COST_W'(sad_q[p]) + COST_W'(lambda_bits_q);
    for (int k = 0; k < 2; k++)
      pair_cost[k] <= COST_W'(sad_q[2*k]) + COST_W'(sad_q[2*k+1]) + COST_W'(lambda_bits_q);
  end

endmodule
