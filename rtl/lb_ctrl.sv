// Line-buffer controller. Write-back beats take their column from the queue of
// decisions that have left and wait in one pending register for each SRAM,
// which writes whenever the window does not read in that cycle. A window read
// takes all 16 SRAMs at one address, and the count of started blocks not yet
// written back tells the sequencer when the rows a block reads are complete.

module lb_ctrl
  import bp_search_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 par_inject,

  // write-back port
  input  logic                 rec_valid,
  input  logic [PIX_W-1:0]     rec_data,

  // decisions that leave
  input  logic                 dec_left,
  input  logic [COL_W-1:0]     dec_col,

  // sequencer
  input  logic                 blk_start,
  input  logic [COL_W-1:0]     last_col,
  output logic                 rows_written,
  output logic                 queue_room,
  input  logic                 bound_read,
  input  logic [COL_W-1:0]     bound_col,
  output logic                 read_error,
  output logic                 fill_error,

  // window
  input  logic                 fill_read,
  input  logic [2:0]           fill_col,
  output logic [16*PIX_W-1:0]  read_data,
  output logic                 read_valid,

  // sticky status
  output logic                 wb_drop,
  output logic                 parity_err
);

  localparam int WORD_W = PIX_W + 1;
  localparam int LAG_W = 9;

  logic                     beat_valid;
  logic [PIX_W-1:0]         beat_data;
  logic [3:0]               beat;
  logic [COL_W-1:0]         block_col;
  logic                     block_inject;
  logic                     head_valid;
  logic                     head_restart;
  logic                     first_beat;
  logic                     pop;
  logic                     drop;
  logic                     take;
  logic [COL_W-1:0]         beat_col;
  logic                     beat_inject;
  logic [WORD_W-1:0]        beat_word;
  logic [15:0]              pending;
  logic                     read;
  logic [COL_W-1:0]         read_col;
  logic                     read_bound;
  logic                     read_fill;
  logic [15:0][WORD_W-1:0]  read_word;
  logic                     check_bound;
  logic                     check_fill;
  logic [15:0][1:0]         word_parity;
  logic [15:0]              word_bad;
  logic                     block_written;
  logic [LAG_W-1:0]         lag;
  logic [LAG_W-1:0]         next_lag;

  // write-back input
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= rec_valid;
  end

  always_ff @(posedge clk)
    beat_data <= rec_data;

  // position queue
  pos_queue queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (dec_left),
    .push_restart(dec_col == '0),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_restart(head_restart)
  );

  // Each group of 16 beats takes the head position at its first beat. A first
  // beat without a valid head is dropped: the queue is empty, or the block's
  // decision left in the same cycle as the beat was sent.
  assign first_beat = beat == '0;
  assign pop = beat_valid && first_beat && head_valid;
  assign drop = beat_valid && first_beat && !head_valid;
  assign take = beat_valid && !drop;
  assign beat_col = first_beat ? (head_restart ? '0 : block_col + 1'b1) : block_col;
  assign beat_inject = first_beat ? par_inject : block_inject;
  assign beat_word = {^beat_data ^ beat_inject, beat_data};

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat <= '0;
    else if (take)
      beat <= beat + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      block_col <= beat_col;
      block_inject <= par_inject;
    end
  end

  // window reads
  assign read = bound_read || fill_read;
  assign read_col = bound_read ? bound_col : COL_W'(fill_col);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bound <= 1'b0;
      read_fill <= 1'b0;
    end
    else begin
      read_bound <= bound_read;
      read_fill <= fill_read;
    end
  end

  assign read_valid = read_bound || read_fill;

  // Beat i of a block goes to SRAM i. A pending beat writes in any cycle
  // without a window read, and the next beat for the same SRAM comes 16 beats
  // later, which is longer than the longest run of reads (9 at a row end).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end
    else begin
      for (int s = 0; s < 16; s++)
        pending[s] <= (take && beat == 4'(s)) || (pending[s] && read);
    end
  end

  for (genvar s = 0; s < 16; s++) begin : slot
    logic              pending_clk;
    logic [WORD_W-1:0] pending_word;
    logic [COL_W-1:0]  pending_col;
    logic              access;
    logic              memory_clk;

    clk_gate gate (
      .clk        (clk),
      .enable     ((take && beat == 4'(s)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_word <= beat_word;
      pending_col <= beat_col;
    end

    // The SRAM's clock pin draws its full energy on every edge, whatever its
    // enable holds, so its clock runs only in the cycles that read or write it.
    // Reset does not open this gate: the SRAM has no reset and ce is low then.
    assign access = read || pending[s];

    clk_gate memory_gate (
      .clk        (clk),
      .enable     (access),
      .test_enable(scan_en),
      .gated_clk  (memory_clk)
    );

    lb_sram memory (
      .clk  (memory_clk),
      .ce   (access),
      .we   (!read),
      .addr (read ? read_col : pending_col),
      .wdata(pending_word),
      .rdata(read_word[s])
    );

    assign read_data[s*PIX_W +: PIX_W] = read_word[s][PIX_W-1:0];
  end

  // Parity of the words read, in two halves to keep the SRAM output path short
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      word_parity[s][0] <= ^read_word[s][WORD_W/2-1:0];
      word_parity[s][1] <= ^read_word[s][WORD_W-1:WORD_W/2];
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++)
      word_bad[s] = ^word_parity[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_bound <= 1'b0;
      check_fill <= 1'b0;
      read_error <= 1'b0;
      fill_error <= 1'b0;
    end
    else begin
      check_bound <= read_bound;
      check_fill <= read_fill;
      read_error <= check_bound && word_bad != '0;
      fill_error <= check_fill && word_bad != '0;
    end
  end

  // Blocks started and not yet in the SRAMs. The last beat of a block is the
  // only write to SRAM 15, and it writes after every earlier beat of its block.
  assign block_written = pending[15] && !read;
  assign next_lag = lag + LAG_W'(blk_start) - LAG_W'(block_written);

  // A block that reads the row above needs the block 8 columns to its right in
  // that row written back, which is LINE_BLOCKS - 8 blocks before it. Blocks
  // wait once 256 are outstanding, so the queue never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag <= '0;
      rows_written <= 1'b1;
      queue_room <= 1'b1;
    end
    else begin
      lag <= next_lag;
      rows_written <= next_lag <= {1'b0, last_col} - LAG_W'(8);
      queue_room <= !next_lag[LAG_W-1];
    end
  end

  // sticky status
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      wb_drop <= 1'b0;
      parity_err <= 1'b0;
    end
    else begin
      if (drop)
        wb_drop <= 1'b1;
      if (read_error || fill_error)
        parity_err <= 1'b1;
    end
  end

endmodule
