// One candidate lane. Lane LANE scores vector v = LANES * c + LANE against all
// four partitions of the block in three stages: absolute differences summed per
// pixel, the partition SADs, and then the four partition costs and two shared
// costs with lambda * bits(v) added. Every stage loads only in cycles that carry
// a candidate.

module sad_lane
  import bp_search_pkg::*;
#(
  parameter int LANE = 0
)
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [2:0]                 load,
  input  logic [VEC_W-$clog2(LANES)-1:0] base,
  input  logic [LAMBDA_W-1:0]        lambda,
  input  logic [16*PIX_W-1:0]        cur_pix,
  input  logic [16*PIX_W-1:0]        ref_pix,
  output logic [3:0][COST_W-1:0]     part_cost,
  output logic [1:0][COST_W-1:0]     pair_cost
);

  localparam int LANE_W = $clog2(LANES);
  localparam int PIXEL_SAD_W = COMP_W + 2;
  localparam int LAMBDA_BITS_W = LAMBDA_W + 4;

  logic [2:0]                        stage_clk;
  logic [VEC_W-1:0]                  vec;
  logic [3:0]                        vec_bits;
  logic [15:0][PIXEL_SAD_W-1:0]      pixel_sad;
  logic [15:0][PIXEL_SAD_W-1:0]      pixel_sad_q;
  logic [3:0][SAD_W-1:0]             sad_q;
  logic [1:0][LAMBDA_BITS_W-1:0]     lambda_bits_q;

  for (genvar s = 0; s < 3; s++) begin : stage
    clk_gate gate (
      .clk        (clk),
      .enable     (load[s]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );
  end

  // vector and its length
  assign vec = {base, LANE_W'(LANE)};

  vector_bits vec_length (
    .vec (vec),
    .bits(vec_bits)
  );

  // absolute differences, summed per pixel
  // Each |a - b| enters the sum as a one's complement term plus its carry, so
  // that the increment joins the adder tree instead of a second carry chain.
  always_comb begin
    logic [COMP_W-1:0] cur_comp;
    logic [COMP_W-1:0] ref_comp;
    logic [COMP_W:0]   diff;

    for (int i = 0; i < 16; i++) begin
      pixel_sad[i] = '0;
      for (int c = 0; c < 3; c++) begin
        cur_comp = cur_pix[i*PIX_W + c*COMP_W +: COMP_W];
        ref_comp = ref_pix[i*PIX_W + c*COMP_W +: COMP_W];
        diff = {1'b0, cur_comp} + {1'b0, ~ref_comp};
        pixel_sad[i] = pixel_sad[i] + PIXEL_SAD_W'(diff[COMP_W-1:0] ^ {COMP_W{~diff[COMP_W]}}) + PIXEL_SAD_W'(diff[COMP_W]);
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    pixel_sad_q <= pixel_sad;
    lambda_bits_q[0] <= lambda * vec_bits;
  end

  // partition SADs, pixels 2p and 2p + 1 of both lines
  always_ff @(posedge stage_clk[1]) begin
    for (int p = 0; p < 4; p++)
      sad_q[p] <= SAD_W'(pixel_sad_q[2*p]) + SAD_W'(pixel_sad_q[2*p+1])
                + SAD_W'(pixel_sad_q[8+2*p]) + SAD_W'(pixel_sad_q[8+2*p+1]);
    lambda_bits_q[1] <= lambda_bits_q[0];
  end

  // partition and shared costs
  always_ff @(posedge stage_clk[2]) begin
    for (int p = 0; p < 4; p++)
      part_cost[p] <= COST_W'(sad_q[p]) + COST_W'(lambda_bits_q[1]);
    for (int k = 0; k < 2; k++)
      pair_cost[k] <= COST_W'(sad_q[2*k]) + COST_W'(sad_q[2*k+1]) + COST_W'(lambda_bits_q[1]);
  end

endmodule
