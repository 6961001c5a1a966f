// Sequencer. A block's search starts when its pixels are in a fill buffer, the
// previous block has had its full number of candidate cycles, the decision
// buffer has room and the rows that the block's window reads are written back.
// We keep the block, row and frame counts of the last started block here and
// load the block information onto the candidate bus with its first cycle.

module seq_ctrl
  import bp_search_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  cfg_t             core_cfg,

  // pixel buffer
  input  logic             blk_ready,
  input  logic             blk_restart,

  // search pipeline
  input  logic             dec_room,
  output logic             blk_start,

  // line buffer
  input  logic             rows_written,
  input  logic             queue_room,
  input  logic             read_error,
  input  logic             fill_error,
  output logic             bound_read,
  output logic [COL_W-1:0] bound_col,
  output logic [COL_W-1:0] last_col,

  // window
  input  logic             info_load,
  output logic             blk_row_zero,
  output logic             blk_row_end,
  output logic             blk_fill_read,
  output blk_info_t        cand_info
);

  localparam int GAP_W = $clog2(CYCLES_PER_BLOCK);

  logic [COL_W-1:0]    col;
  logic [ROW_W-1:0]    row;
  logic [ROW_W-1:0]    last_row;
  logic                frame_odd;
  logic                row_end;
  logic                frame_end;
  logic [GAP_W-1:0]    gap;
  logic                needs_written;
  logic                next_parity;

  logic [COL_W-1:0]    config_last_col;
  logic [ROW_W-1:0]    config_last_row;
  logic                new_frame;
  logic [COL_W-1:0]    next_col;
  logic [ROW_W-1:0]    next_row;
  logic [COL_W-1:0]    next_last_col;
  logic [ROW_W-1:0]    next_last_row;
  logic                next_frame_odd;
  logic                next_row_end;
  logic                next_frame_end;
  logic                next_bound_read;
  logic                next_fill_read;
  logic                start;

  // frame geometry limits
  always_comb begin
    if (core_cfg.line_blocks < LINE_BLOCKS_W'(16))
      config_last_col = COL_W'(15);
    else if (core_cfg.line_blocks > LINE_BLOCKS_W'(256))
      config_last_col = COL_W'(255);
    else
      config_last_col = COL_W'(core_cfg.line_blocks - 1'b1);
  end

  assign config_last_row = (core_cfg.frame_rows == '0) ? '0 : core_cfg.frame_rows - 1'b1;

  // Position of the next block. A frame starts at row 0, column 0, and a row
  // has at least 16 blocks, so the first block of a frame neither ends its row
  // nor reads the row above, and only the geometry registers see the
  // configuration.
  assign new_frame = blk_restart || frame_end;
  assign next_col = (new_frame || row_end) ? '0 : col + 1'b1;
  assign next_row = new_frame ? '0 : (row_end ? row + 1'b1 : row);
  assign next_last_col = new_frame ? config_last_col : last_col;
  assign next_last_row = new_frame ? config_last_row : last_row;
  assign next_frame_odd = new_frame ? !blk_restart && !frame_odd : frame_odd;
  assign next_row_end = !new_frame && !row_end && col + 1'b1 == last_col;
  assign next_frame_end = next_row_end && row == last_row;

  // window reads of the next block
  assign next_bound_read = !new_frame && next_row != '0 && {1'b0, next_col} + 9'd8 <= {1'b0, last_col};
  assign next_fill_read = next_row_end && !next_frame_end;

  // search start
  assign start = blk_ready && gap == '0 && dec_room && queue_room && (rows_written || !needs_written);

  // After reset the last block seems to have ended an odd frame, so the first
  // block starts frame 0 even without its restart flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_start <= 1'b0;
      bound_read <= 1'b0;
      gap <= '0;
      frame_odd <= 1'b1;
      frame_end <= 1'b1;
    end
    else begin
      blk_start <= start;
      bound_read <= start && next_bound_read;
      if (start)
        gap <= GAP_W'(CYCLES_PER_BLOCK - 1);
      else if (gap != '0)
        gap <= gap - 1'b1;
      if (start) begin
        frame_odd <= next_frame_odd;
        frame_end <= next_frame_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    needs_written <= next_bound_read || next_fill_read;
    if (start) begin
      col <= next_col;
      row <= next_row;
      last_col <= next_last_col;
      last_row <= next_last_row;
      row_end <= next_row_end;
    end
  end

  // block in search
  assign bound_col = col + COL_W'(8);
  assign blk_row_zero = row == '0;
  assign blk_row_end = row_end;
  assign blk_fill_read = row_end && !frame_end;

  // block information, loaded with the first candidate cycle
  always_ff @(posedge clk) begin
    if (info_load) begin
      cand_info.qp <= core_cfg.qp;
      cand_info.lambda <= core_cfg.lambda[core_cfg.qp*LAMBDA_W +: LAMBDA_W];
      cand_info.col <= col;
      cand_info.row <= row;
      cand_info.frame_odd <= frame_odd;
      cand_info.row_end <= row_end;
      cand_info.frame_end <= frame_end;
    end
  end

  // Parity errors of the row-end reads belong to the next row's first block,
  // which is always the next block started unless the frame was abandoned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_parity <= 1'b0;
    end
    else if (info_load) begin
      next_parity <= 1'b0;
    end
    else if (fill_error) begin
      next_parity <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (info_load)
      cand_info.parity_err <= next_parity && col == '0 && row != '0;
    else if (read_error)
      cand_info.parity_err <= 1'b1;
  end

endmodule
