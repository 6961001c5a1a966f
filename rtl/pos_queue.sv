// Position queue of the decisions that have left, one entry a block. The
// columns of successive decisions either follow on or restart at column 0 (a
// new row or frame), so an entry holds only that restart bit and the reader
// rebuilds the column from the previous one.

module pos_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic push_restart,
  input  logic pop,
  output logic empty,
  output logic head_restart
);

  localparam int DEPTH = 256;
  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0] restart;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;

  always_ff @(posedge clk) begin
    if (push)
      restart[write_ptr] <= push_restart;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end
    else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  assign empty = count == '0;
  assign head_restart = restart[read_ptr];

endmodule
