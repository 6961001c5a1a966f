// Both resets at their minimum length from an unknown start, then idle inputs
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.7407;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CORE_RESET_FABRIC_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int RESET_PIPELINE = 2;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  wire  pix_ready;
  wire  dec_valid;
  wire  ahb_hreadyout;
  wire  ahb_hresp;
  int   cycles;
  int   core_edges = 0;
  int   fabric_edges = 0;
  int   core_release_edge = -1;
  int   fabric_release_edge = -1;
  logic core_done = 1'b0;
  logic fabric_done = 1'b0;

  bp_search dut (
    .clk_core     (clk_core),
    .hclk         (hclk),
    .rst_core_n   (rst_core_n),
    .hresetn      (hresetn),
    .pix_valid    (1'b0),
    .pix_ready    (pix_ready),
    .pix_data     (33'd0),
    .rec_valid    (1'b0),
    .rec_data     (33'd0),
    .dec_valid    (dec_valid),
    .dec_ready    (1'b1),
    .dec_data     (),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     ()
  );

  initial forever begin
    #(CORE_PERIOD / 2) clk_core = 1'b1;
    #(CORE_PERIOD / 2) clk_core = 1'b0;
  end

  initial begin
    #0.3;
    forever begin
      #(FABRIC_PERIOD / 2) hclk = 1'b1;
      #(FABRIC_PERIOD / 2) hclk = 1'b0;
    end
  end

  always @(posedge clk_core) core_edges++;
  always @(posedge hclk) fabric_edges++;

  // Each reset is released at a falling edge of its own clock, once its
  // minimum length has passed.
  initial begin
    wait (core_edges >= CORE_RESET_CYCLES && fabric_edges >= CORE_RESET_FABRIC_CYCLES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_edge = core_edges;
    $display("RELEASE rst_core_n %0.3f", $realtime);
  end

  initial begin
    wait (fabric_edges >= FABRIC_RESET_CYCLES);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_release_edge = fabric_edges;
    $display("RELEASE hresetn %0.3f", $realtime);
  end

  // sampling, at falling edges
  initial begin
    int checked;
    int unknown [2];
    checked = 0;
    unknown = '{0, 0};
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    wait (core_release_edge >= 0);
    wait (core_edges >= core_release_edge + 1 + RESET_PIPELINE);
    repeat (cycles) begin
      @(negedge clk_core);
      checked++;
      if ($isunknown(pix_ready)) begin
        if (!unknown[0]) $display("UNKNOWN pix_ready %b %0.3f", pix_ready, $realtime);
        unknown[0]++;
      end
      if ($isunknown(dec_valid)) begin
        if (!unknown[1]) $display("UNKNOWN dec_valid %b %0.3f", dec_valid, $realtime);
        unknown[1]++;
      end
    end
    $display("OUTPUT pix_ready %0d %0d", unknown[0], checked);
    $display("OUTPUT dec_valid %0d %0d", unknown[1], checked);
    core_done = 1'b1;
  end

  initial begin
    int checked;
    int unknown [2];
    checked = 0;
    unknown = '{0, 0};
    wait (fabric_release_edge >= 0);
    wait (fabric_edges >= fabric_release_edge + 1);
    repeat (int'(cycles * CORE_PERIOD / FABRIC_PERIOD)) begin
      @(negedge hclk);
      checked++;
      if ($isunknown(ahb_hreadyout)) begin
        if (!unknown[0]) $display("UNKNOWN ahb_hreadyout %b %0.3f", ahb_hreadyout, $realtime);
        unknown[0]++;
      end
      if ($isunknown(ahb_hresp)) begin
        if (!unknown[1]) $display("UNKNOWN ahb_hresp %b %0.3f", ahb_hresp, $realtime);
        unknown[1]++;
      end
    end
    $display("OUTPUT ahb_hreadyout %0d %0d", unknown[0], checked);
    $display("OUTPUT ahb_hresp %0d %0d", unknown[1], checked);
    fabric_done = 1'b1;
  end

  initial begin
    wait (core_done && fabric_done);
    $display("RESET DONE");
    $finish;
  end

endmodule
