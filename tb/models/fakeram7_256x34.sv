// Simulation model of the kit's fakeram7_256x34, whose writes replace the word
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [33:0] memory [256];

  // A read returns the old word on a write, and the output is unknown after a
  // cycle without ce_in, as on the macro.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
