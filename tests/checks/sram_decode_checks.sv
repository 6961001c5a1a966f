// SRAM pin decode checks, bound into lb_ctrl
module sram_decode_checks
  import bp_search_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic                         bound_read,
  input logic [COL_W-1:0]             bound_col,
  input logic                         fill_read,
  input logic [2:0]                   fill_col,
  input logic [15:0]                  pending,
  input logic [15:0][COL_W-1:0]       pending_col,
  input logic [15:0][PIX_W:0]         pending_word,
  input logic [15:0]                  ce,
  input logic [15:0]                  we,
  input logic [15:0][7:0]             addr,
  input logic [15:0][33:0]            wdata
);

  default clocking sample @(posedge clk);
  endclocking

  // Reset is unknown at power-up, so only a known high level enables the checks.
  default disable iff (rst_n !== 1'b1);

  // decode of a window read
  logic       read;
  logic [7:0] read_address;

  assign read = bound_read || fill_read;
  assign read_address = bound_read ? 8'(bound_col) : 8'(fill_col);

  for (genvar s = 0; s < 16; s++) begin : sram
    chip_enable: assert property (ce[s] === (read || pending[s]))
      else $error("SRAM decode error: SRAM %0d ce %b, expected %b (bound_read %b, fill_read %b, pending %b)", s,
                  $sampled(ce[s]), $sampled(read || pending[s]), $sampled(bound_read), $sampled(fill_read),
                  $sampled(pending[s]));

    write_enable: assert property (we[s] === !read)
      else $error("SRAM decode error: SRAM %0d we %b, expected %b (bound_read %b, fill_read %b)", s, $sampled(we[s]),
                  $sampled(!read), $sampled(bound_read), $sampled(fill_read));

    address: assert property (addr[s] === (read ? read_address : 8'(pending_col[s])))
      else $error("SRAM decode error: SRAM %0d addr %h, expected %h (bound_read %b, fill_read %b)", s,
                  $sampled(addr[s]), $sampled(read ? read_address : 8'(pending_col[s])), $sampled(bound_read),
                  $sampled(fill_read));

    write_data: assert property (wdata[s] === 34'(pending_word[s]))
      else $error("SRAM decode error: SRAM %0d wdata %h, expected the pending word %h", s, $sampled(wdata[s]),
                  $sampled(pending_word[s]));
  end

  // A bind that matched nothing would leave a passing log, so the first
  // cycle out of reset is announced, and make looks for it.
  bit started = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && !started) begin
      $display("SRAM decode checks running from %.3f ns", $realtime);
      started <= 1'b1;
    end
  end

endmodule

// A misspelled name below would become an implicit net in lb_ctrl and leave
// a check comparing a floating pin, so implicit nets are off for the bind.
`default_nettype none

`define SRAM_SLOTS(signal) {slot[15].signal, slot[14].signal, slot[13].signal, slot[12].signal, \
                            slot[11].signal, slot[10].signal, slot[9].signal, slot[8].signal, \
                            slot[7].signal, slot[6].signal, slot[5].signal, slot[4].signal, \
                            slot[3].signal, slot[2].signal, slot[1].signal, slot[0].signal}

bind lb_ctrl sram_decode_checks sram_decode_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .bound_read  (bound_read),
  .bound_col   (bound_col),
  .fill_read   (fill_read),
  .fill_col    (fill_col),
  .pending     (pending),
  .pending_col (`SRAM_SLOTS(pending_col)),
  .pending_word(`SRAM_SLOTS(pending_word)),
  .ce          (`SRAM_SLOTS(memory.ce)),
  .we          (`SRAM_SLOTS(memory.we)),
  .addr        (`SRAM_SLOTS(memory.addr)),
  .wdata       (`SRAM_SLOTS(memory.wdata))
);

`undef SRAM_SLOTS
`default_nettype wire
