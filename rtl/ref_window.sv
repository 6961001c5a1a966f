// Reference window. Seventeen groups of 8 columns in both lines hold columns
// X - 64 to X + 71 of the row above the block at column X, and the window shifts
// one group two cycles after blk_start, taking the new group from the SRAM read
// issued at blk_start (or the constant pixel where nothing was read). Each
// candidate cycle then selects the tap columns into the tap registers. The last
// block of a row shifts every 8 / LANES cycles while the tap select stays on
// groups 0 and 1, so that the window holds the next row's first window by the
// time that row starts.

module ref_window
  import bp_search_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // block in search
  input  logic                     blk_start,
  input  logic                     blk_row_zero,
  input  logic                     blk_row_end,
  input  logic                     blk_fill_read,

  // line buffer
  input  logic [16*PIX_W-1:0]      read_data,
  input  logic                     read_valid,
  output logic                     fill_read,
  output logic [2:0]               fill_col,

  // candidate bus
  output logic                     info_load,
  output logic                     cand_valid,
  output logic                     cand_first,
  output logic                     cand_last,
  output logic [VEC_W-1:0]         cand_base,
  output logic [2*TAPS*PIX_W-1:0]  tap_pix
);

  localparam int GROUPS = 17;
  localparam int COLUMNS = 8 * GROUPS;
  localparam int SHIFT_EVERY = 8 / LANES;
  localparam int CYCLE_W = $clog2(CYCLES_PER_BLOCK);

  // Row-end reads load columns 0 to 7 of the written row at the refill shifts
  // 7 to 14, and shift k follows candidate cycle (k + 1) * SHIFT_EVERY - 1.
  localparam int FILL_FIRST = 8 * SHIFT_EVERY - 3;
  localparam int FILL_LAST = 15 * SHIFT_EVERY - 3;

  logic                           block_shift;
  logic                           active;
  logic [CYCLE_W-1:0]             cycle;
  logic                           row_zero;
  logic                           row_end;
  logic                           fill;
  logic [7:0][CYCLES_PER_BLOCK-1:0] select;
  logic                           refill_shift;
  logic                           shift;
  logic [CYCLE_W:0]               cycle_ahead;
  logic                           last_cycle;
  logic [CYCLE_W-1:0]             next_cycle;
  logic [CYCLE_W-1:0]             next_index;
  logic [2*TAPS*PIX_W-1:0]        tap_next;
  logic                           tap_clk;
  wire  [2*COLUMNS*PIX_W-1:0]     window_pix;

  // candidate cycles
  assign last_cycle = cycle == CYCLE_W'(CYCLES_PER_BLOCK - 1);
  assign next_cycle = block_shift ? '0 : cycle + 1'b1;
  assign next_index = (block_shift ? blk_row_end : row_end) ? next_cycle % CYCLE_W'(SHIFT_EVERY) : next_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_shift <= 1'b0;
      active <= 1'b0;
    end
    else begin
      block_shift <= blk_start;
      if (block_shift)
        active <= 1'b1;
      else if (last_cycle)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_shift || active)
      cycle <= next_cycle;
    if (block_shift) begin
      row_zero <= blk_row_zero;
      row_end <= blk_row_end;
      fill <= blk_fill_read;
    end
  end

  // Row 0 takes no tap from the window, so its select stays empty and the
  // constant pixel is added after the select. Each tap column has its own copy
  // of the select, because one copy would drive every tap bit.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      if (block_shift ? blk_row_zero : row_zero)
        select[x] <= '0;
      else
        select[x] <= CYCLES_PER_BLOCK'(1) << next_index;
    end
  end

  // shifts
  assign refill_shift = active && row_end && cycle % CYCLE_W'(SHIFT_EVERY) == CYCLE_W'(SHIFT_EVERY - 1) && !last_cycle;
  assign shift = block_shift || refill_shift;

  // row-end reads, two cycles ahead of their shift
  assign cycle_ahead = cycle + (CYCLE_W+1)'(3);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_read <= 1'b0;
    else
      fill_read <= active && row_end && fill && cycle_ahead % (CYCLE_W+1)'(SHIFT_EVERY) == '0 && cycle >= CYCLE_W'(FILL_FIRST) && cycle <= CYCLE_W'(FILL_LAST);
  end

  // column k - 7 of shift k, modulo 8
  always_ff @(posedge clk) begin
    fill_col <= 3'(cycle_ahead / (CYCLE_W+1)'(SHIFT_EVERY));
  end

  // window storage, one clock gate for each column slice
  for (genvar x = 0; x < 8; x++) begin : slice
    logic slice_clk;

    clk_gate gate (
      .clk        (clk),
      .enable     (shift || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (slice_clk)
    );

    for (genvar l = 0; l < 2; l++) begin : line
      logic [GROUPS-1:0][PIX_W-1:0] column;

      // Odd groups hold their pixels inverted. The kit's flip-flops have only an
      // inverted output, so every shift then takes it as it is.
      always_ff @(posedge slice_clk) begin
        column[GROUPS-2:0] <= ~column[GROUPS-1:1];
        column[GROUPS-1] <= read_valid ? read_data[(8*l + x)*PIX_W +: PIX_W] : CONST_PIX;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : group
        assign window_pix[(l*COLUMNS + 8*g + x)*PIX_W +: PIX_W] = (g % 2 == 1) ? ~column[g] : column[g];
      end
    end
  end

  // tap select
  always_comb begin
    tap_next = '0;
    for (int l = 0; l < 2; l++) begin
      for (int t = 0; t < TAPS; t++) begin
        for (int c = 0; c < CYCLES_PER_BLOCK; c++) begin
          tap_next[(l*TAPS + t)*PIX_W +: PIX_W] |= {PIX_W{select[t%8][c]}} & window_pix[(l*COLUMNS + LANES*c + t)*PIX_W +: PIX_W];
        end
        tap_next[(l*TAPS + t)*PIX_W +: PIX_W] |= row_zero ? CONST_PIX : '0;
      end
    end
  end

  clk_gate tap_gate (
    .clk        (clk),
    .enable     (active || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_pix <= tap_next;
    cand_base <= VEC_W'(cycle) * VEC_W'(LANES);
  end

  // candidate bus control
  assign info_load = active && cycle == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_last <= 1'b0;
    end
    else begin
      cand_valid <= active;
      cand_first <= info_load;
      cand_last <= active && last_cycle;
    end
  end

endmodule
