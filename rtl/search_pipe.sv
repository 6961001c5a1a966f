// Search pipeline. Every candidate cycle the lanes score LANES vectors for the
// four partitions and the two shared pairs, the candidate trees pick the lowest
// of each cost across the lanes, and the running bests keep the lowest over the
// block. After the block's last candidate the two pair merges form the beats,
// which wait in the decision buffer until the port takes them.

module search_pipe
  import bp_search_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       cand_valid,
  input  logic                       cand_first,
  input  logic                       cand_last,
  input  logic [VEC_W-1:0]           cand_base,
  input  logic [2*TAPS*PIX_W-1:0]    tap_pix,
  input  logic [16*PIX_W-1:0]        cur_pix,
  input  blk_info_t                  cand_info,
  input  logic                       blk_start,
  output logic                       dec_room,
  output logic                       dec_valid,
  output logic [63:0]                dec_data,
  input  logic                       dec_ready,
  output logic                       dec_left
);

  localparam int LANE_W = $clog2(LANES);
  localparam int BASE_W = VEC_W - LANE_W;

  // three lane stages, then one tree stage per two levels
  localparam int TREE_STAGES = (LANE_W + 1) / 2;
  localparam int DEPTH = 3 + TREE_STAGES;

  // A block holds its room from blk_start to the cycle after its second beat,
  // at most START_LEAD + CYCLES_PER_BLOCK + DEPTH + 3 cycles. We allow a start
  // up to 20 cycles ahead of the first candidate cycle (a whole block of
  // pixels and the four cycles to the lanes), which gives three blocks at
  // LANES = 8 and two at LANES = 4 for starts every CYCLES_PER_BLOCK cycles.
  localparam int START_LEAD = 20;
  localparam int DEC_BLOCKS = (START_LEAD + 2*CYCLES_PER_BLOCK + DEPTH + 2) / CYCLES_PER_BLOCK;

  // costs 0 to 3 are the partitions, 4 and 5 the pairs 01 and 23
  localparam int KINDS = 6;

  logic [DEPTH:1]                     valid_q;
  logic [DEPTH:1]                     first_q;
  logic [DEPTH:1]                     last_q;
  logic [DEPTH:1][BASE_W-1:0]         base_q;
  logic [DEPTH:0]                     stage_valid;
  logic [DEPTH:0]                     stage_first;
  logic [DEPTH:0]                     stage_last;
  logic [DEPTH:0][BASE_W-1:0]         stage_base;
  logic [DEPTH-1:0]                   stage_load;
  logic                               best_load;
  logic                               info_clk;
  blk_info_t                          info_q;
  logic [LAMBDA_W-1:0]                lambda_s1;
  logic [LANES-1:0][3:0][COST_W-1:0]  part_cost;
  logic [LANES-1:0][1:0][COST_W-1:0]  pair_cost;
  logic [KINDS-1:0][LANES-1:0][COST_W-1:0] kind_cost;
  logic [KINDS-1:0][COST_W-1:0]       tree_cost;
  logic [KINDS-1:0][LANE_W-1:0]       tree_lane;
  logic [KINDS-1:0][COST_W-1:0]       best_cost;
  logic [KINDS-1:0][VEC_W-1:0]        best_vec;
  logic                               done_q;
  logic [1:0][COST_W-1:0]             merge_cost;
  logic [1:0][BITS_W-1:0]             merge_bits;
  logic [1:0][VEC_W-1:0]              merge_vec_left;
  logic [1:0][VEC_W-1:0]              merge_vec_right;
  logic [1:0]                         merge_shared;

  // candidate control along the pipeline
  assign stage_valid = {valid_q, cand_valid};
  assign stage_first = {first_q, cand_first};
  assign stage_last = {last_q, cand_last};
  assign stage_base = {base_q, cand_base[VEC_W-1:LANE_W]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= stage_valid[DEPTH-1:0];
  end

  always_ff @(posedge clk) begin
    first_q <= stage_first[DEPTH-1:0];
    last_q <= stage_last[DEPTH-1:0];
    base_q <= stage_base[DEPTH-1:0];
  end

  // Clock gates are open during reset, so that a register behind one is
  // loaded like the rest.
  assign stage_load = stage_valid[DEPTH-1:0] | {DEPTH{!rst_n}};
  assign best_load = stage_valid[DEPTH] || !rst_n;

  // block information, taken at the last candidate cycle
  clk_gate info_gate (
    .clk        (clk),
    .enable     ((cand_valid && cand_last) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (info_clk)
  );

  always_ff @(posedge info_clk)
    info_q <= cand_info;

  // The next block's information can arrive while stage 1 still holds this
  // block's last candidate, so lambda follows its candidate one stage.
  always_ff @(posedge clk)
    lambda_s1 <= cand_info.lambda;

  // lanes
  for (genvar j = 0; j < LANES; j++) begin : lane
    logic [16*PIX_W-1:0] ref_pix;

    for (genvar l = 0; l < 2; l++) begin : line
      assign ref_pix[l*8*PIX_W +: 8*PIX_W] = tap_pix[(l*TAPS + j)*PIX_W +: 8*PIX_W];
    end

    sad_lane #(
      .LANE(j)
    ) unit (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (stage_load[2:0]),
      .base_s1  (stage_base[1]),
      .lambda_s1(lambda_s1),
      .cur_pix  (cur_pix),
      .ref_pix  (ref_pix),
      .part_cost(part_cost[j]),
      .pair_cost(pair_cost[j])
    );
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int p = 0; p < 4; p++)
        kind_cost[p][j] = part_cost[j][p];
      for (int k = 0; k < 2; k++)
        kind_cost[4+k][j] = pair_cost[j][k];
    end
  end

  // candidate trees and running bests
  for (genvar kind = 0; kind < KINDS; kind++) begin : cost
    best_tree tree (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (stage_load[DEPTH-1:3]),
      .lane_cost(kind_cost[kind]),
      .best_cost(tree_cost[kind]),
      .best_lane(tree_lane[kind])
    );

    best_select best (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (best_load),
      .first    (stage_first[DEPTH]),
      .cand_cost(tree_cost[kind]),
      .cand_vec ({stage_base[DEPTH], tree_lane[kind]}),
      .best_cost(best_cost[kind]),
      .best_vec (best_vec[kind])
    );
  end

  // The bests hold a block's result for one cycle only, because the next
  // block's first candidate may follow at once. The merges are written to the
  // decision buffer in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_q <= 1'b0;
    else
      done_q <= stage_valid[DEPTH] && stage_last[DEPTH];
  end

  // pair merges
  for (genvar k = 0; k < 2; k++) begin : pair
    pair_merge merge (
      .lambda     (info_q.lambda),
      .left_cost  (best_cost[2*k]),
      .left_vec   (best_vec[2*k]),
      .right_cost (best_cost[2*k+1]),
      .right_vec  (best_vec[2*k+1]),
      .shared_cost(best_cost[4+k]),
      .shared_vec (best_vec[4+k]),
      .cost       (merge_cost[k]),
      .bits       (merge_bits[k]),
      .vec_left   (merge_vec_left[k]),
      .vec_right  (merge_vec_right[k]),
      .shared     (merge_shared[k])
    );
  end

  // decision buffer
  dec_out #(
    .BLOCKS(DEC_BLOCKS)
  ) output_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .blk_start(blk_start),
    .dec_room (dec_room),
    .write    (done_q),
    .info     (info_q),
    .cost     (merge_cost),
    .bits     (merge_bits),
    .vec_left (merge_vec_left),
    .vec_right(merge_vec_right),
    .shared   (merge_shared),
    .dec_valid(dec_valid),
    .dec_data (dec_data),
    .dec_ready(dec_ready),
    .dec_left (dec_left)
  );

endmodule
