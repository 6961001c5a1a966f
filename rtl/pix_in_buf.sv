// Pixel input buffer. Blocks arrive into two 16-pixel fill buffers in turn,
// and a full buffer waits there until the sequencer starts its search. When
// the block's first candidate cycle is loaded, its pixels are copied into the
// current-block register on the spine, which frees the fill buffer. pix_ready
// changes only between blocks, apart from ENABLE clear and reset.

module pix_in_buf
  import bp_search_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,

  // pixel port
  input  logic                 pix_valid,
  output logic                 pix_ready,
  input  logic [PIX_W-1:0]     pix_data,

  // sequencer and window
  output logic                 blk_ready,
  output logic                 blk_restart,
  input  logic                 blk_start,
  input  logic                 info_load,
  output logic [16*PIX_W-1:0]  cur_pix
);

  logic                 ready;
  logic                 accept;
  logic                 block_done;
  logic [3:0]           index;
  logic                 fill;
  logic                 head;
  logic [1:0]           full;
  logic [1:0]           restart_flag;
  logic                 restart;
  logic                 next_head;
  logic [3:0]           next_index;
  logic                 next_fill;
  logic [1:0]           next_full;
  logic                 start_allowed;
  logic                 current_clk;
  wire  [1:0][16*PIX_W-1:0] buffer;

  assign pix_ready = ready && enable;
  assign accept = pix_valid && pix_ready;
  assign block_done = accept && index == 4'd15;

  // fill side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
      fill <= 1'b0;
      restart <= 1'b1;
    end
    else begin
      index <= next_index;
      fill <= next_fill;
      if (!enable)
        restart <= 1'b1;
      else if (accept && index == '0)
        restart <= 1'b0;
    end
  end

  // The first block taken after reset or after ENABLE was clear starts a frame.
  always_ff @(posedge clk) begin
    if (accept && index == '0)
      restart_flag[fill] <= restart;
  end

  // A partly received block is dropped while ENABLE is clear.
  assign next_index = accept ? index + 1'b1 : (enable ? index : '0);
  assign next_fill = block_done ? !fill : fill;

  // search side
  assign next_head = blk_start ? !head : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      full <= '0;
      blk_ready <= 1'b0;
    end
    else begin
      head <= next_head;
      full <= next_full;
      blk_ready <= next_full[next_head];
    end
  end

  always_ff @(posedge clk)
    blk_restart <= restart_flag[next_head];

  // The copy at the end of the info_load cycle frees the searched buffer, which
  // is the one behind head, since head moved on at blk_start.
  always_comb begin
    next_full = full;
    if (info_load)
      next_full[!head] = 1'b0;
    if (block_done)
      next_full[fill] = 1'b1;
  end

  // ready for the next pixel
  if (CYCLES_PER_BLOCK > 16) begin : pacing
    // Below LANES = 8 a block takes longer to search than to receive, so the
    // next block's first pixel is held until CYCLES_PER_BLOCK - 16 cycles after
    // blk_start. Its last pixel then meets the lanes without a wait. The count
    // starts a cycle after blk_start and ready is a register, hence 19.
    localparam int PACE = CYCLES_PER_BLOCK - 19;
    localparam int PACE_W = $clog2(PACE + 1);

    logic [PACE_W-1:0] pace;

    always_ff @(posedge clk) begin
      if (!rst_n)
        pace <= '0;
      else if (blk_start)
        pace <= PACE_W'(PACE);
      else if (pace != '0)
        pace <= pace - 1'b1;
    end

    assign start_allowed = next_full == '0 && pace == '0;
  end
  else begin : no_pacing
    assign start_allowed = !next_full[next_fill];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= next_index != '0 || start_allowed;
  end

  // fill buffers, one clock gate for each pixel
  // A pixel's gate opens whenever the port is ready for it, valid or not, so
  // pix_valid reaches no gate enable. Its input budget leaves too little time
  // for the gate's early clock at 1.45 GHz. A word taken without pix_valid is
  // replaced by the accepted pixel before the buffer is read, since index
  // moves on only at an accept and a full buffer has ready low.
  for (genvar b = 0; b < 2; b++) begin : fill_buffer
    for (genvar i = 0; i < 16; i++) begin : pixel
      logic             pixel_clk;
      logic [PIX_W-1:0] word;

      clk_gate gate (
        .clk        (clk),
        .enable     ((pix_ready && fill == 1'(b) && index == 4'(i)) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (pixel_clk)
      );

      always_ff @(posedge pixel_clk)
        word <= pix_data;

      assign buffer[b][i*PIX_W +: PIX_W] = word;
    end
  end

  // current-block register
  clk_gate current_gate (
    .clk        (clk),
    .enable     (info_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge current_clk)
    cur_pix <= buffer[!head];

endmodule
