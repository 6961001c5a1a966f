// Metal revision straps of the ID register. Each bit of the revision is the
// output of its own buffer, whose input is strapped to the bit's own tie-low
// cell for 0 or its own tie-high cell for 1. Both tie cells of a bit stand
// beside its buffer, so a metal revision changes a bit by moving one strap,
// with no cell added, removed or moved. The cells are kept through synthesis,
// although the tie-high of a 0 bit drives nothing, and the layout marks them
// dont_touch, so no stage removes, sizes or swaps them.
module id_straps #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : strap
    logic low;
    logic high;

    (* keep *)
    TIELOx1_ASAP7_75t_L tie_low (
      .L(low)
    );

    (* keep *)
    TIEHIx1_ASAP7_75t_L tie_high (
      .H(high)
    );

    (* keep *)
    BUFx2_ASAP7_75t_L gate (
      .A(VALUE[i] ? high : low),
      .Y(revision[i])
    );
  end

endmodule
