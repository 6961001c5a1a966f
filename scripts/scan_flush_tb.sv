// Scan shift through every chain of the final netlist
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int MAX_CYCLES = 16384;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [15:0] pattern [MAX_CYCLES];
  int          cycles;
  logic        core_done = 1'b0;
  logic        fabric_done = 1'b0;
  string       stimulus;

  bp_search dut (
    .clk_core     (clk_core),
    .hclk         (hclk),
    .rst_core_n   (1'b1),
    .hresetn      (1'b1),
    .pix_valid    (1'b0),
    .pix_ready    (),
    .pix_data     (33'd0),
    .rec_valid    (1'b0),
    .rec_data     (33'd0),
    .dec_valid    (),
    .dec_ready    (1'b0),
    .dec_data     (),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(),
    .ahb_hresp    (),
    .ahb_hrdata   (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // tester clocks, 10 ns each, hclk a quarter period later
  initial forever begin
    #5 clk_core = 1'b1;
    #5 clk_core = 1'b0;
  end

  initial begin
    #2.5;
    forever begin
      #5 hclk = 1'b1;
      #5 hclk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("FLUSH ERROR: give +stimulus=FILE and +cycles=N (at most %0d)", MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus, pattern, 0, cycles - 1);
  end

  // Each chain's output is read after a rising edge, at the falling edge,
  // which is also when the next input bit is applied.
  initial begin
    #1;
    scan_in[15:1] = pattern[0][15:1];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      $display("CORE %0d %b", cycle, scan_out[15:1]);
      if (cycle + 1 < cycles)
        scan_in[15:1] = pattern[cycle + 1][15:1];
    end
    core_done = 1'b1;
  end

  initial begin
    #1;
    scan_in[0] = pattern[0][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge hclk);
      $display("FABRIC %0d %b", cycle, scan_out[0]);
      if (cycle + 1 < cycles)
        scan_in[0] = pattern[cycle + 1][0];
    end
    fabric_done = 1'b1;
  end

  initial begin
    wait (core_done && fabric_done);
    $display("FLUSH DONE");
    $finish;
  end

endmodule
