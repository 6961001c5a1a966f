// bp_search top: ports, core reset pipeline and the units

module bp_search
  import bp_search_pkg::*;
(
  // clocks and resets
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        rst_core_n,
  input  logic        hresetn,

  // pixel input
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [32:0] pix_data,

  // reconstructed write-back
  input  logic        rec_valid,
  input  logic [32:0] rec_data,

  // decision output
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int DEC_COL_LSB = 42;

  logic [1:0]                 reset_stage;
  logic                       core_rst_n;
  cfg_t                       core_cfg;
  logic                       core_cfg_valid;
  logic                       core_enable;
  logic                       wb_drop;
  logic                       parity_err;

  logic                       pix_ready_core;
  logic                       blk_ready;
  logic                       blk_restart;
  logic                       blk_start;
  logic                       dec_room;
  logic                       dec_valid_core;
  logic                       dec_left;

  logic                       rows_written;
  logic                       queue_room;
  logic                       read_error;
  logic                       fill_error;
  logic                       bound_read;
  logic [COL_W-1:0]           bound_col;
  logic [COL_W-1:0]           last_col;
  logic                       fill_read;
  logic [2:0]                 fill_col;
  logic [16*PIX_W-1:0]        read_data;
  logic                       read_valid;

  logic                       info_load;
  logic                       blk_row_zero;
  logic                       blk_row_end;
  logic                       blk_fill_read;

  logic                       cand_valid;
  logic                       cand_first;
  logic                       cand_last;
  logic [VEC_W-1:0]           cand_base;
  logic [2*TAPS*PIX_W-1:0]    tap_pix;
  logic [16*PIX_W-1:0]        cur_pix;
  blk_info_t                  cand_info;

  // core reset pipeline
  always_ff @(posedge clk_core)
    reset_stage <= {reset_stage[0], rst_core_n};

  assign core_rst_n = reset_stage[1];

  // The raw reset pin closes the pixel and decision handshakes at once, while
  // the core behind them is still two stages away from its reset.
  assign pix_ready = pix_ready_core && rst_core_n;
  assign dec_valid = dec_valid_core && rst_core_n;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // register file and configuration crossing
  ahb_regs registers (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .core_cfg       (core_cfg),
    .core_cfg_valid (core_cfg_valid),
    .core_wb_drop   (wb_drop),
    .core_parity_err(parity_err),
    .core_blk_done  (dec_left)
  );

  assign core_enable = core_cfg_valid && core_cfg.enable;

  // pixel input buffer
  pix_in_buf pixel_input (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (core_enable),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready_core),
    .pix_data   (pix_data),
    .blk_ready  (blk_ready),
    .blk_restart(blk_restart),
    .blk_start  (blk_start),
    .info_load  (info_load),
    .cur_pix    (cur_pix)
  );

  // sequencer
  seq_ctrl sequencer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .core_cfg     (core_cfg),
    .blk_ready    (blk_ready),
    .blk_restart  (blk_restart),
    .dec_room     (dec_room),
    .blk_start    (blk_start),
    .rows_written (rows_written),
    .queue_room   (queue_room),
    .read_error   (read_error),
    .fill_error   (fill_error),
    .bound_read   (bound_read),
    .bound_col    (bound_col),
    .last_col     (last_col),
    .info_load    (info_load),
    .blk_row_zero (blk_row_zero),
    .blk_row_end  (blk_row_end),
    .blk_fill_read(blk_fill_read),
    .cand_info    (cand_info)
  );

  // line buffer
  lb_ctrl line_buffer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .enable       (core_enable),
    .par_inject   (core_cfg.par_inject),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .dec_left     (dec_left),
    .dec_col      (dec_data[DEC_COL_LSB +: COL_W]),
    .blk_start    (blk_start),
    .last_col     (last_col),
    .rows_written (rows_written),
    .queue_room   (queue_room),
    .bound_read   (bound_read),
    .bound_col    (bound_col),
    .read_error   (read_error),
    .fill_error   (fill_error),
    .fill_read    (fill_read),
    .fill_col     (fill_col),
    .read_data    (read_data),
    .read_valid   (read_valid),
    .wb_drop      (wb_drop),
    .parity_err   (parity_err)
  );

  // reference window
  ref_window window (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .blk_start    (blk_start),
    .blk_row_zero (blk_row_zero),
    .blk_row_end  (blk_row_end),
    .blk_fill_read(blk_fill_read),
    .read_data    (read_data),
    .read_valid   (read_valid),
    .fill_read    (fill_read),
    .fill_col     (fill_col),
    .info_load    (info_load),
    .cand_valid   (cand_valid),
    .cand_first   (cand_first),
    .cand_last    (cand_last),
    .cand_base    (cand_base),
    .tap_pix      (tap_pix)
  );

  // lanes, candidate trees, running bests, merges and decision buffer
  search_pipe search (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cand_valid(cand_valid),
    .cand_first(cand_first),
    .cand_last (cand_last),
    .cand_base (cand_base),
    .tap_pix   (tap_pix),
    .cur_pix   (cur_pix),
    .cand_info (cand_info),
    .blk_start (blk_start),
    .dec_room  (dec_room),
    .dec_valid (dec_valid_core),
    .dec_data  (dec_data),
    .dec_ready (dec_ready),
    .dec_left  (dec_left)
  );

endmodule
