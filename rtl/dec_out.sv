// Decision buffer. A block reserves room for its two beats at blk_start and
// gives it back when its second beat leaves, so a block whose search has begun
// always finds space and the pipeline never waits. The oldest block sits in a
// head register whose flops drive the port directly, with pair 1 held beside
// it until pair 0 has left, and later blocks wait in a small queue behind it.

module dec_out
  import bp_search_pkg::*;
#(
  parameter int BLOCKS = 3
)
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        blk_start,
  output logic                        dec_room,
  input  logic                        write,
  input  blk_info_t                   info,
  input  logic [1:0][COST_W-1:0]      cost,
  input  logic [1:0][BITS_W-1:0]      bits,
  input  logic [1:0][VEC_W-1:0]       vec_left,
  input  logic [1:0][VEC_W-1:0]       vec_right,
  input  logic [1:0]                  shared,
  output logic                        dec_valid,
  output logic [63:0]                 dec_data,
  input  logic                        dec_ready,
  output logic                        dec_left
);

  localparam int QUEUE = BLOCKS - 1;
  localparam int COUNT_W = $clog2(BLOCKS + 1);

  // beat bits 63:37 are common to the block, 35:0 belong to the pair
  localparam int BLOCK_W = 27;
  localparam int PAIR_W = 36;

  logic [BLOCK_W-1:0]          in_block;
  logic [1:0][PAIR_W-1:0]      in_pair;
  logic [QUEUE-1:0]            full;
  logic [QUEUE-1:0]            write_sel;
  logic [QUEUE-1:0]            read_sel;
  logic [BLOCK_W-1:0]          entry_block [QUEUE];
  logic [1:0][PAIR_W-1:0]      entry_pair [QUEUE];
  logic [BLOCK_W-1:0]          queue_block;
  logic [1:0][PAIR_W-1:0]      queue_pair;
  logic                        queue_valid;
  logic                        queue_write;
  logic                        head_clk;
  logic                        block_clk;
  logic                        head_valid;
  logic [BLOCK_W-1:0]          head_block;
  logic [PAIR_W-1:0]           head_pair;
  logic [PAIR_W-1:0]           next_pair;
  logic                        head_load;
  logic                        head_free;
  logic                        head_from_queue;
  logic                        head_from_input;
  logic                        second;
  logic                        transfer;
  logic [COUNT_W-1:0]          reserved;

  assign in_block = {info.frame_end, info.row_end, info.frame_odd, info.row, info.col, info.qp, info.parity_err};

  for (genvar k = 0; k < 2; k++) begin : pair
    assign in_pair[k] = {shared[k], vec_left[k], vec_right[k], bits[k], cost[k]};
  end

  // queue entries
  for (genvar i = 0; i < QUEUE; i++) begin : entry
    logic                   entry_clk;
    logic [BLOCK_W-1:0]     block_q;
    logic [1:0][PAIR_W-1:0] pair_q;

    clk_gate gate (
      .clk        (clk),
      .enable     ((queue_write && write_sel[i]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      block_q <= in_block;
      pair_q <= in_pair;
    end

    assign entry_block[i] = block_q;
    assign entry_pair[i] = pair_q;
  end

  always_comb begin
    queue_block = '0;
    queue_pair = '0;
    for (int i = 0; i < QUEUE; i++) begin
      if (read_sel[i]) begin
        queue_block = queue_block | entry_block[i];
        queue_pair = queue_pair | entry_pair[i];
      end
    end
  end

  assign queue_valid = |(full & read_sel);

  // head block
  assign transfer = dec_valid && dec_ready;
  assign dec_left = transfer && second;
  assign head_free = !head_valid || dec_left;
  assign head_from_queue = head_free && queue_valid;
  assign head_from_input = head_free && !queue_valid && write;
  assign queue_write = write && !head_from_input;

  // The head loads a new block, or moves pair 1 onto the port once pair 0 has
  // left. The data selects come from registers alone, so that dec_ready, which
  // arrives late, only reaches the clock gate enables and the control.
  assign head_load = head_from_queue || head_from_input || (transfer && !second);

  clk_gate head_gate (
    .clk        (clk),
    .enable     (head_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  clk_gate block_gate (
    .clk        (clk),
    .enable     (head_from_queue || head_from_input || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (block_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_valid && !second)
      head_pair <= next_pair;
    else if (queue_valid)
      head_pair <= queue_pair[0];
    else
      head_pair <= in_pair[0];
  end

  always_ff @(posedge block_clk) begin
    if (queue_valid) begin
      head_block <= queue_block;
      next_pair <= queue_pair[1];
    end
    else begin
      head_block <= in_block;
      next_pair <= in_pair[1];
    end
  end

  assign dec_valid = head_valid;
  assign dec_data = {head_block, second, head_pair};

  // control and room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second <= 1'b0;
      full <= '0;
      write_sel <= QUEUE'(1);
      read_sel <= QUEUE'(1);
      reserved <= '0;
    end
    else begin
      head_valid <= !head_free || head_from_queue || head_from_input;
      if (transfer)
        second <= !second;
      full <= (full & ~({QUEUE{head_from_queue}} & read_sel)) | ({QUEUE{queue_write}} & write_sel);
      if (head_from_queue)
        read_sel <= (read_sel << 1) | (read_sel >> (QUEUE - 1));
      if (queue_write)
        write_sel <= (write_sel << 1) | (write_sel >> (QUEUE - 1));
      reserved <= reserved + COUNT_W'(blk_start) - COUNT_W'(dec_left);
    end
  end

  assign dec_room = reserved != COUNT_W'(BLOCKS);

endmodule
