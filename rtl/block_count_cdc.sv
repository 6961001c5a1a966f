// Decided-block count, kept in clk_core and read in hclk. The core counts in
// binary and crosses a registered Gray copy, one synchronizer a bit. The
// fabric side takes a new value only while it sees the core ready, and holds
// the last one while the core is in reset, when the count jumps back to zero.
module block_count_cdc (
  // core side
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic core_blk_done,

  // fabric side
  input  logic hclk,
  input  logic hresetn,
  input  logic fabric_core_ready,
  output logic [15:0] fabric_count
);

  logic blk_done;
  logic [15:0] count;
  logic [15:0] count_gray;
  logic [15:0] gray_seen;
  logic [15:0] gray_delayed;
  logic [15:0] binary_seen;

  // core count
  // The pulse is registered first, because it arrives late in the cycle and
  // would otherwise start the carry chain of the count.
  always_ff @(posedge clk_core) begin
    blk_done <= core_blk_done;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      count <= '0;
    end else if (blk_done) begin
      count <= count + 16'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    count_gray <= count ^ (count >> 1);
  end

  // crossing
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gray_bit
    sync_2ff gray_sync (
      .clk(hclk),
      .rst_n(1'b1),
      .d(count_gray[bit_index]),
      .q(gray_seen[bit_index])
    );
  end

  // The Gray value is taken one hclk cycle behind the ready flag that
  // qualifies it. A core reset clears the count a core cycle after ready
  // falls, and the delay keeps a half-cleared count out of the held value
  // whatever the skew between the ready and Gray synchronizers.
  always_ff @(posedge hclk) begin
    gray_delayed <= gray_seen;
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      binary_seen[bit_index] = ^(gray_delayed >> bit_index);
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fabric_count <= '0;
    end else if (fabric_core_ready) begin
      fabric_count <= binary_seen;
    end
  end

endmodule
