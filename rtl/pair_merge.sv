// Separate vectors against the shared vector for one pair of partitions

module pair_merge
  import bp_search_pkg::*;
(
  input  logic [LAMBDA_W-1:0] lambda,
  input  logic [COST_W-1:0]   left_cost,
  input  logic [VEC_W-1:0]    left_vec,
  input  logic [COST_W-1:0]   right_cost,
  input  logic [VEC_W-1:0]    right_vec,
  input  logic [COST_W-1:0]   shared_cost,
  input  logic [VEC_W-1:0]    shared_vec,
  output logic [COST_W-1:0]   cost,
  output logic [BITS_W-1:0]   bits,
  output logic [VEC_W-1:0]    vec_left,
  output logic [VEC_W-1:0]    vec_right,
  output logic                shared
);

  logic [3:0]        left_bits;
  logic [3:0]        right_bits;
  logic [3:0]        shared_bits;
  logic [COST_W-1:0] separate_sum;
  logic [COST_W-1:0] separate_total;
  logic [COST_W-1:0] shared_total;

  vector_bits left_length (
    .vec (left_vec),
    .bits(left_bits)
  );

  vector_bits right_length (
    .vec (right_vec),
    .bits(right_bits)
  );

  vector_bits shared_length (
    .vec (shared_vec),
    .bits(shared_bits)
  );

  // Both options pay lambda for the merge flag, so the choice compares the
  // costs without it. Ties go to the shared vector.
  assign separate_sum = left_cost + right_cost;
  assign shared = !(separate_sum < shared_cost);

  assign separate_total = left_cost + right_cost + COST_W'(lambda);
  assign shared_total = shared_cost + COST_W'(lambda);

  assign cost = shared ? shared_total : separate_total;
  assign bits = shared ? BITS_W'(shared_bits) + 1'b1 : BITS_W'(left_bits) + BITS_W'(right_bits) + 1'b1;
  assign vec_left = shared ? shared_vec : left_vec;
  assign vec_right = shared ? shared_vec : right_vec;

endmodule
