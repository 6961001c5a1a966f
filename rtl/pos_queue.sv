// Position queue of the decisions that have left, one entry a block. The
// columns of successive decisions either follow on or restart at column 0 (a
// new row or frame), so an entry holds only that restart bit and the reader
// rebuilds the column from the previous one. The head entry is read into a
// register, which is valid from the cycle after a push into an empty queue or
// a pop.

module pos_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic push_restart,
  input  logic pop,
  output logic head_valid,
  output logic head_restart
);

  localparam int DEPTH = 256;
  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0] restart;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_popped;

  // The push comes late in its cycle, so it only selects between two sums.
  assign count_popped = count - (PTR_W+1)'(pop);

  always_ff @(posedge clk) begin
    if (push)
      restart[write_ptr] <= push_restart;
    head_restart <= restart[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end
    else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= push ? count_popped + 1'b1 : count_popped;
      head_valid <= count != '0 && !pop;
    end
  end

endmodule
