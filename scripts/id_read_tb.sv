// Reads of the ID register after both resets, for the gate-level ID check
`timescale 1ns/1ps

module id_read_tb;

  localparam real CORE_PERIOD = 0.7407;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam real DRIVE_NS = 0.2;
  localparam real SAMPLE_NS = 0.5;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'd0;
  wire  ahb_hreadyout;
  wire  ahb_hresp;
  wire  [31:0] ahb_hrdata;

  bp_search dut (
    .clk_core     (clk_core),
    .hclk         (hclk),
    .rst_core_n   (rst_core_n),
    .hresetn      (hresetn),
    .pix_valid    (1'b0),
    .pix_ready    (),
    .pix_data     (33'd0),
    .rec_valid    (1'b0),
    .rec_data     (33'd0),
    .dec_valid    (),
    .dec_ready    (1'b1),
    .dec_data     (),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     ()
  );

  initial forever begin
    #(CORE_PERIOD / 2) clk_core = 1'b1;
    #(CORE_PERIOD / 2) clk_core = 1'b0;
  end

  initial forever begin
    #(FABRIC_PERIOD / 2) hclk = 1'b1;
    #(FABRIC_PERIOD / 2) hclk = 1'b0;
  end

  // One transfer: address phase, then the data phase, sampled before the
  // edge that ends it. An ERROR's second cycle is sampled too.
  task automatic transfer(input logic [11:0] address, input logic write, input logic [2:0] size);
    @(posedge hclk);
    #DRIVE_NS;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge hclk);
    #DRIVE_NS;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'hFFFF_FFFF;
    #(FABRIC_PERIOD - DRIVE_NS - SAMPLE_NS);
    if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b1) begin
      $display("XFER %s %03h %0d OKAY %08h", write ? "write" : "read", address, size, ahb_hrdata);
    end else begin
      @(posedge hclk);
      #(FABRIC_PERIOD - SAMPLE_NS);
      $display("XFER %s %03h %0d %s %08h", write ? "write" : "read", address, size,
               ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 ? "ERROR" : "BAD", ahb_hrdata);
    end
  endtask

  // A write whose ERROR's second cycle carries the address phase of a read,
  // as AHB-Lite allows
  task automatic write_then_read(input logic [11:0] write_address, input logic [11:0] read_address);
    @(posedge hclk);
    #DRIVE_NS;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = write_address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    #DRIVE_NS;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'hFFFF_FFFF;
    #(FABRIC_PERIOD - DRIVE_NS - SAMPLE_NS);
    if (!(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0)) begin
      $display("XFER write %03h 2 BAD %08h", write_address, ahb_hrdata);
    end
    @(posedge hclk);
    #DRIVE_NS;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = read_address;
    ahb_hwrite = 1'b0;
    #(FABRIC_PERIOD - DRIVE_NS - SAMPLE_NS);
    $display("XFER write %03h 2 %s %08h", write_address,
             ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 ? "ERROR" : "BAD", ahb_hrdata);
    @(posedge hclk);
    #DRIVE_NS;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #(FABRIC_PERIOD - DRIVE_NS - SAMPLE_NS);
    $display("XFER read %03h 2 %s %08h", read_address,
             ahb_hresp === 1'b0 && ahb_hreadyout === 1'b1 ? "OKAY" : "BAD", ahb_hrdata);
  endtask

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    transfer(12'h028, 1'b0, 3'b010);
    transfer(12'h028, 1'b0, 3'b001);
    transfer(12'h02A, 1'b0, 3'b001);
    for (int lane = 0; lane < 4; lane++)
      transfer(12'h028 + 12'(lane), 1'b0, 3'b000);
    transfer(12'h028, 1'b1, 3'b010);
    transfer(12'h028, 1'b0, 3'b010);
    transfer(12'h02C, 1'b0, 3'b010);
    transfer(12'h029, 1'b0, 3'b001);
    transfer(12'h02A, 1'b0, 3'b010);
    transfer(12'h028, 1'b0, 3'b011);
    write_then_read(12'h028, 12'h028);
    transfer(12'h024, 1'b0, 3'b010);
    $display("ID DONE");
    $finish;
  end

endmodule
