// Position queue of the decisions that have left, one entry a block. The
// columns of successive decisions either follow on or restart at column 0 (a
// new row or frame), so an entry holds only that restart bit and the reader
// rebuilds the column from the previous one. The head entry is read into a
// register, which is valid from the cycle after a push into an empty queue or
// a pop.

module pos_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic push_restart,
  input  logic pop,
  output logic head_valid,
  output logic head_restart
);

  localparam int DEPTH = 256;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int GROUP = 32;
  localparam int GROUPS = DEPTH / GROUP;
  localparam int GROUP_W = $clog2(GROUPS);

  // pointers with a wrap bit
  logic [GROUPS-1:0][GROUP-1:0] restart;
  logic [PTR_W:0]   write_ptr;
  logic [PTR_W:0]   read_ptr;

  // Entries are clocked only by a push into their group of 32, since one push
  // in 16 cycles would otherwise clock all 256 of them every cycle.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic             entry_clk;
    logic [GROUP-1:0] entry;

    clk_gate gate (
      .clk        (clk),
      .enable     (push && write_ptr[PTR_W-1 -: GROUP_W] == GROUP_W'(g)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push && write_ptr[PTR_W-1 -: GROUP_W] == GROUP_W'(g))
        entry[write_ptr[PTR_W-GROUP_W-1:0]] <= push_restart;
    end

    assign restart[g] = entry;
  end

  always_ff @(posedge clk)
    head_restart <= restart[read_ptr[PTR_W-1 -: GROUP_W]][read_ptr[PTR_W-GROUP_W-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      head_valid <= 1'b0;
    end
    else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      head_valid <= write_ptr != read_ptr && !pop;
    end
  end

endmodule
