// Reference window. Seventeen group slots of 8 columns in both lines hold
// columns X - 64 to X + 71 of the row above the block at column X. The window
// is a ring: each write puts the new group (the SRAM read issued at blk_start,
// or the constant pixel where nothing was read) into the slot of the oldest
// group and moves the write pointer on, so only that slot is clocked. The tap
// select follows a read position that starts at the oldest group and steps
// LANES columns every candidate cycle. The last block of a row writes at every
// 8 / LANES cycles, and the same step then keeps the taps on its groups 0 and 1
// while the window fills with the next row's first window.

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
  localparam int POSITIONS = COLUMNS / LANES;
  localparam int CYCLE_W = $clog2(CYCLES_PER_BLOCK);

  // Row-end reads load columns 0 to 7 of the written row at the refill writes
  // 7 to 14, and write k follows candidate cycle (k + 1) * SHIFT_EVERY - 1.
  localparam int FILL_FIRST = 8 * SHIFT_EVERY - 3;
  localparam int FILL_LAST = 15 * SHIFT_EVERY - 3;

  logic                           block_shift;
  logic                           active;
  logic [CYCLE_W-1:0]             cycle;
  logic                           row_zero;
  logic                           row_end;
  logic                           fill;
  logic [GROUPS-1:0]              oldest;
  logic [GROUPS-1:0]              oldest_next;
  logic [POSITIONS-1:0]           position;
  logic [POSITIONS-1:0]           position_next;
  logic [7:0][POSITIONS-1:0]      select;
  logic                           refill_shift;
  logic                           shift;
  logic [CYCLE_W:0]               cycle_ahead;
  logic                           last_cycle;
  logic [CYCLE_W-1:0]             next_cycle;
  logic [2*TAPS*PIX_W-1:0]        tap_next;
  logic                           tap_clk;
  wire  [2*COLUMNS*PIX_W-1:0]     window_pix;

  // candidate cycles
  assign last_cycle = cycle == CYCLE_W'(CYCLES_PER_BLOCK - 1);
  assign next_cycle = block_shift ? '0 : cycle + 1'b1;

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

  // window writes
  assign refill_shift = active && row_end && cycle % CYCLE_W'(SHIFT_EVERY) == CYCLE_W'(SHIFT_EVERY - 1) && !last_cycle;
  assign shift = block_shift || refill_shift;

  // slot of the oldest group, which the next write replaces
  assign oldest_next = shift ? {oldest[GROUPS-2:0], oldest[GROUPS-1]} : oldest;

  always_ff @(posedge clk) begin
    if (!rst_n)
      oldest <= GROUPS'(1);
    else
      oldest <= oldest_next;
  end

  // The read position starts at the oldest group after the block's own write
  // and steps LANES columns a cycle. In a row's last block the oldest group
  // moves on with every refill write, so the taps stay on its groups 0 and 1.
  always_comb begin
    position_next = position;
    if (block_shift) begin
      position_next = '0;
      for (int g = 0; g < GROUPS; g++)
        position_next[g * SHIFT_EVERY] = oldest_next[g];
    end
    else if (active) begin
      position_next = {position[POSITIONS-2:0], position[POSITIONS-1]};
    end
  end

  always_ff @(posedge clk)
    position <= position_next;

  // Row 0 takes no tap from the window, so its select stays empty and the
  // constant pixel is added after the select. Each tap column has its own copy
  // of the select, because one copy would drive every tap bit.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      if (block_shift ? blk_row_zero : row_zero)
        select[x] <= '0;
      else
        select[x] <= position_next;
    end
  end

  // row-end reads, two cycles ahead of their write
  assign cycle_ahead = cycle + (CYCLE_W+1)'(3);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_read <= 1'b0;
    else
      fill_read <= active && row_end && fill && cycle_ahead % (CYCLE_W+1)'(SHIFT_EVERY) == '0 && cycle >= CYCLE_W'(FILL_FIRST) && cycle <= CYCLE_W'(FILL_LAST);
  end

  // column k - 7 of write k, modulo 8
  always_ff @(posedge clk) begin
    fill_col <= 3'(cycle_ahead / (CYCLE_W+1)'(SHIFT_EVERY));
  end

  // window storage, one clock gate for each slot of each column slice
  // Every slot holds its pixels inverted. The kit's flip-flops have only an
  // inverted output, which then feeds the tap select as it is.
  for (genvar x = 0; x < 8; x++) begin : slice
    logic [1:0][PIX_W-1:0] write_pix;

    for (genvar l = 0; l < 2; l++) begin : line
      assign write_pix[l] = read_valid ? read_data[(8*l + x)*PIX_W +: PIX_W] : CONST_PIX;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : slot
      logic slot_clk;

      clk_gate gate (
        .clk        (clk),
        .enable     ((shift && oldest[g]) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      for (genvar l = 0; l < 2; l++) begin : line
        logic [PIX_W-1:0] pix_n;

        always_ff @(posedge slot_clk)
          pix_n <= ~write_pix[l];

        assign window_pix[(l*COLUMNS + 8*g + x)*PIX_W +: PIX_W] = ~pix_n;
      end
    end
  end

  // tap select, tap t of position r from ring column L * r + t
  always_comb begin
    tap_next = '0;
    for (int l = 0; l < 2; l++) begin
      for (int t = 0; t < TAPS; t++) begin
        for (int r = 0; r < POSITIONS; r++) begin
          tap_next[(l*TAPS + t)*PIX_W +: PIX_W] |= {PIX_W{select[t%8][r]}} & window_pix[(l*COLUMNS + (LANES*r + t) % COLUMNS)*PIX_W +: PIX_W];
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
