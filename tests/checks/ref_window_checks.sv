// Read position checks, bound into every ref_window
module ref_window_checks #(
  parameter int GROUPS = 17,
  parameter int POSITIONS = 17,
  parameter int SHIFT_EVERY = 1,
  parameter int CYCLE_W = 4
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic                        block_shift,
  input logic                        active,
  input logic [CYCLE_W-1:0]          cycle,
  input logic                        row_zero,
  input logic                        row_end,
  input logic [GROUPS-1:0]           oldest,
  input logic [GROUPS-1:0]           oldest_next,
  input logic [POSITIONS-1:0]        position,
  input logic [7:0][POSITIONS-1:0]   select
);

  default clocking sample @(posedge clk);
  endclocking

  default disable iff (!rst_n);

  // slots as read positions
  function automatic logic [POSITIONS-1:0] slot_position(logic [GROUPS-1:0] slots, int offset);
    slot_position = '0;
    for (int g = 0; g < GROUPS; g++)
      slot_position[g * SHIFT_EVERY + offset] = slots[g];
  endfunction

  // load at the block shift
  position_one_hot: assert property (block_shift |=> $onehot(position))
    else $error("read position not one-hot after the block shift: %b", $sampled(position));

  position_loaded: assert property (block_shift |=> position == slot_position($past(oldest_next), 0))
    else $error("read position %b is not the oldest slot %b after the block shift", $sampled(position), $sampled(oldest));

  // one step a candidate cycle
  position_step: assert property (active && !block_shift |=> position == {$past(position[POSITIONS-2:0]), $past(position[POSITIONS-1])})
    else $error("read position %b did not step from %b", $sampled(position), $past(position));

  // In a row's last block the refill writes move the oldest slot on every
  // SHIFT_EVERY cycles, and the position moves with it. At LANES = 4 it sits
  // on the first or second half of that slot.
  position_follows_refill: assert property (active && row_end |-> position == slot_position(oldest, int'(cycle) % SHIFT_EVERY))
    else $error("read position %b left the oldest slot %b in cycle %0d of a row end", $sampled(position), $sampled(oldest), $sampled(cycle));

  // row 0
  position_kept_in_row_zero: assert property (active && row_zero |-> position != '0)
    else $error("read position cleared in row 0");

  // select copies
  for (genvar x = 0; x < 8; x++) begin : copy
    select_copy: assert property (active |-> select[x] == (row_zero ? '0 : position))
      else $error("read position select copy %0d is %b with position %b in row zero %b", x, $sampled(select[x]), $sampled(position), $sampled(row_zero));
  end

endmodule

// A misspelled name in the connections below would become an implicit net in
// ref_window, and a floating block_shift or active leaves every check vacuous.
// Implicit nets are off for the bind and on again after it.
`default_nettype none

bind ref_window ref_window_checks #(
  .GROUPS     (GROUPS),
  .POSITIONS  (POSITIONS),
  .SHIFT_EVERY(SHIFT_EVERY),
  .CYCLE_W    (CYCLE_W)
) read_position_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .block_shift(block_shift),
  .active     (active),
  .cycle      (cycle),
  .row_zero   (row_zero),
  .row_end    (row_end),
  .oldest     (oldest),
  .oldest_next(oldest_next),
  .position   (position),
  .select     (select)
);

`default_nettype wire
