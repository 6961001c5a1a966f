// Signaled length of a vector, from its offset d = v - 64

module vector_bits
  import bp_search_pkg::*;
(
  input  logic [VEC_W-1:0] vec,
  output logic [3:0]       bits
);

  logic [VEC_W-1:0] magnitude;
  logic [2:0]       length;

  // The Exp-Golomb length 2 * floor(log2(k + 1)) + 1 of the mapped offset k
  // equals twice the bit length of |d|, plus one.
  assign magnitude = vec[VEC_W-1] ? {1'b0, vec[VEC_W-2:0]} : VEC_W'(64) - vec;

  always_comb begin
    length = '0;
    for (int i = 0; i < VEC_W; i++)
      if (magnitude[i])
        length = 3'(i + 1);
  end

  assign bits = {length, 1'b1};

endmodule
