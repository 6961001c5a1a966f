package bp_search_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int CYCLES_PER_BLOCK = 128 / LANES;
  localparam int TAPS = LANES + 7;

  // pixel and cost widths
  localparam int PIX_W = 33;
  localparam int COMP_W = 11;
  localparam int SAD_W = 15;
  localparam int COST_W = 16;
  localparam int VEC_W = 7;
  localparam int BITS_W = 5;

  // configuration fields
  localparam int QP_W = 4;
  localparam int LAMBDA_W = 8;
  localparam int LINE_BLOCKS_W = 9;
  localparam int COL_W = 8;
  localparam int ROW_W = 11;

  // pixel outside the line or in row 0 of a frame
  localparam logic [PIX_W-1:0] CONST_PIX = {11'd1024, 11'd1024, 11'd1024};

  // block information that travels with a search
  typedef struct packed {
    logic [QP_W-1:0] qp;
    logic [LAMBDA_W-1:0] lambda;
    logic [COL_W-1:0] col;
    logic [ROW_W-1:0] row;
    logic frame_odd;
    logic row_end;
    logic frame_end;
    logic parity_err;
  } blk_info_t;

  // configuration as the core receives it
  typedef struct packed {
    logic enable;
    logic par_inject;
    logic [LINE_BLOCKS_W-1:0] line_blocks;
    logic [ROW_W-1:0] frame_rows;
    logic [QP_W-1:0] qp;
    logic [16*LAMBDA_W-1:0] lambda;
  } cfg_t;

endpackage
