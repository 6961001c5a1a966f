diff --git a/tb/bp_search_tb.sv b/tb/bp_search_tb.sv
index 544dbe2..89fc14c 100644
--- a/tb/bp_search_tb.sv
+++ b/tb/bp_search_tb.sv
@@ -43,6 +43,8 @@ module bp_search_tb;
   localparam logic [11:0] ADDR_LAMBDA0 = 12'h010;
   localparam logic [11:0] ADDR_STATUS = 12'h020;
   localparam logic [11:0] ADDR_BLOCKS = 12'h024;
+  localparam logic [11:0] ADDR_ID = 12'h028;
+  localparam logic [31:0] ID_VALUE = 32'h4250_1501;
   localparam logic [31:0] FRAME_RESET = 32'h0001_0010;
 
   localparam logic [1:0] IDLE = 2'b00;
@@ -664,6 +666,9 @@ module bp_search_tb;
   logic [31:0] xfer_mask [0:MAX_XFERS-1];
   logic [31:0] xfer_rdata [0:MAX_XFERS-1];
   bit xfer_resp [0:MAX_XFERS-1];
+  bit xfer_cancel [0:MAX_XFERS-1];
+  int xfer_waits [0:MAX_XFERS-1];
+  int xfer_end [0:MAX_XFERS-1];
 
   // register file as the bench expects it
   logic [31:0] shadow_ctrl;
@@ -687,6 +692,7 @@ module bp_search_tb;
       12'h010, 12'h014, 12'h018, 12'h01C: return 32'hFFFF_FFFF;
       ADDR_STATUS: return 32'h0000_000F;
       ADDR_BLOCKS: return 32'h0000_FFFF;
+      ADDR_ID: return 32'hFFFF_FFFF;
       default: return 32'd0;
     endcase
   endfunction
@@ -705,7 +711,7 @@ module bp_search_tb;
       return 0;
     case ({addr[11:2], 2'b00})
       ADDR_CTRL, ADDR_FRAME, ADDR_QP, 12'h010, 12'h014, 12'h018, 12'h01C: return 1;
-      ADDR_STATUS, ADDR_BLOCKS: return !write;
+      ADDR_STATUS, ADDR_BLOCKS, ADDR_ID: return !write;
       default: return 0;
     endcase
   endfunction
@@ -716,6 +722,7 @@ module bp_search_tb;
       ADDR_FRAME: return shadow_frame;
       ADDR_QP: return shadow_qp;
       12'h010, 12'h014, 12'h018, 12'h01C: return shadow_lambda[addr[3:2]];
+      ADDR_ID: return ID_VALUE;
       default: return 32'd0;
     endcase
   endfunction
@@ -730,10 +737,17 @@ module bp_search_tb;
       xfer_size[xfer_count] = size;
       xfer_wdata[xfer_count] = wdata;
       xfer_given[xfer_count] = 0;
+      xfer_cancel[xfer_count] = 0;
     end
     xfer_count++;
   endtask
 
+  // The last queued transfer is offered in the first cycle of the ERROR
+  // response ahead of it and withdrawn in the second, so it is never taken.
+  task automatic xfer_cancel_last();
+    xfer_cancel[xfer_count-1] = 1;
+  endtask
+
   // a read whose value the caller gives
   task automatic xfer_expect_last(input logic [31:0] value, input logic [31:0] mask);
     xfer_expect[xfer_count-1] = value;
@@ -749,8 +763,10 @@ module bp_search_tb;
     if (xfer_count > MAX_XFERS)
       fatal("bench: too many queued bus transfers");
     for (int i = 0; i < xfer_count; i++) begin
-      xfer_taken[i] = xfer_sel[i] && xfer_trans[i][1];
+      xfer_taken[i] = xfer_sel[i] && xfer_trans[i][1] && !xfer_cancel[i];
       xfer_ok[i] = reg_access_ok(xfer_addr[i], xfer_write[i], xfer_size[i]);
+      if (xfer_cancel[i] && (i == 0 || !xfer_taken[i-1] || xfer_ok[i-1]))
+        fatal("bench: a withdrawn transfer must follow a transfer that ends with ERROR");
       if (!xfer_given[i]) begin
         xfer_expect[i] = 32'd0;
         xfer_mask[i] = 32'd0;
@@ -819,15 +835,31 @@ module bp_search_tb;
         if (ahb_hreadyout === 1'b1) begin
           xfer_resp[master_current] = ahb_hresp === 1'b1;
           xfer_rdata[master_current] = ahb_hrdata;
+          xfer_waits[master_current] = master_waits;
+          xfer_end[master_current] = hclk_cycle;
           master_done++;
           master_busy = 0;
           master_waits = 0;
           last_progress = cycle;
         end else if (++master_waits > 4) begin
           fatal($sformatf("bus transfer to %h never ends", xfer_addr[master_current]));
+        end else if (master_issued < xfer_count && xfer_cancel[master_issued]) begin
+          // address changed for the second ERROR cycle
+          xfer_resp[master_issued] = 0;
+          xfer_rdata[master_issued] = 32'd0;
+          xfer_waits[master_issued] = 0;
+          master_done++;
+          master_issued++;
+          if (master_issued < xfer_count)
+            ahb_present(master_issued);
+          else
+            ahb_present_idle();
         end
       end
       if (ahb_hready === 1'b1 && master_issued < xfer_count) begin
+        if (xfer_cancel[master_issued])
+          fatal($sformatf("bench: withdrawn transfer to %h reached an address phase with hready high",
+                          xfer_addr[master_issued]));
         if (xfer_taken[master_issued]) begin
           master_current = master_issued;
           master_busy = 1;
@@ -850,10 +882,20 @@ module bp_search_tb;
     end
   end
 
+  // set by the runs that also check every answer's wait cycles and read data bits
+  bit answer_checks;
+
   task automatic xfer_check(input string what);
     for (int i = 0; i < xfer_count; i++) begin
       if (!xfer_taken[i])
         continue;
+      if (answer_checks && xfer_waits[i] != (xfer_ok[i] ? 0 : 1))
+        fail($sformatf("%s: %s %h size %0d ended after %0d wait cycles, expected %0d", what,
+                       xfer_write[i] ? "write" : "read", xfer_addr[i], xfer_size[i], xfer_waits[i],
+                       xfer_ok[i] ? 0 : 1));
+      if (answer_checks && $isunknown(xfer_rdata[i]))
+        fail($sformatf("%s: %s %h size %0d gave read data %h with unknown bits", what,
+                       xfer_write[i] ? "write" : "read", xfer_addr[i], xfer_size[i], xfer_rdata[i]));
       if (xfer_resp[i] != !xfer_ok[i])
         fail($sformatf("%s: %s %h size %0d answered %s, expected %s", what, xfer_write[i] ? "write" : "read",
                        xfer_addr[i], xfer_size[i], xfer_resp[i] ? "ERROR" : "OKAY", xfer_ok[i] ? "OKAY" : "ERROR"));
@@ -1101,6 +1143,10 @@ module bp_search_tb;
 
   bit parity_checked;
 
+  // a frame started with LINE_BLOCKS half-written, whose lane 0 is still to come
+  int half_frame;
+  bit half_pending;
+
   task automatic agent_tick();
     logic [31:0] status;
     @(posedge hclk);
@@ -1116,6 +1162,14 @@ module bp_search_tb;
       parity_core = parity_wanted;
       parity_request = 0;
     end
+    if (half_pending && xfer_count == 0 && beat_next > 2 * frame_first[half_frame]) begin
+      random_main = xorshift(random_main);
+      xfer_add(1, NONSEQ, ADDR_FRAME, 1, BYTE, {random_main[31:8], frame_geometry[half_frame][7:0]});
+      xfer_add(1, NONSEQ, ADDR_FRAME, 0, WORD, 32'd0);
+      xfer_go("lane 0 of LINE_BLOCKS once the frame has started");
+      cfg_wait_idle();
+      half_pending = 0;
+    end
   endtask
 
   task automatic wait_pixels(input int count);
@@ -1172,6 +1226,39 @@ module bp_search_tb;
     return f > 0 && !frame_restart[f] && frame_geometry[f] != frame_geometry[f-1];
   endfunction
 
+  // LINE_BLOCKS limited as the core runs it
+  function automatic int line_limit(input logic [8:0] value);
+    if (value < 9'd16)
+      return 16;
+    if (value > 9'd256)
+      return 256;
+    return int'(value);
+  endfunction
+
+  // The geometry of a frame written while the frame before it runs. For
+  // half_frame only FRAME_ROWS and LINE_BLOCKS[8] go in, so that the frame
+  // starts with LINE_BLOCKS half-written, and the agent writes lane 0 once
+  // the frame has started. The case must hold the frame at the width that
+  // the half-written value gives.
+  task automatic queue_geometry(input int g);
+    logic [31:0] half;
+    if (g != half_frame) begin
+      queue_register(ADDR_FRAME, frame_geometry[g]);
+      return;
+    end
+    half = {frame_geometry[g][31:8], shadow_frame[7:0]};
+    if (half[8:0] == shadow_frame[8:0] || half[8:0] == frame_geometry[g][8:0]
+        || line_limit(half[8:0]) != frame_line_blocks[g])
+      fatal($sformatf("bench: frame %0d of case %s cannot start with LINE_BLOCKS half-written", g, case_name));
+    $display("frame %0d starts with LINE_BLOCKS %0d (limited to %0d), was %0d, lane 0 brings it to %0d", g,
+             half[8:0], line_limit(half[8:0]), shadow_frame[8:0], frame_geometry[g][8:0]);
+    random_main = xorshift(random_main);
+    if (half[31:16] != shadow_frame[31:16])
+      xfer_add(1, NONSEQ, ADDR_FRAME + 12'd2, 1, HALFWORD, {half[31:16], random_main[15:0]});
+    xfer_add(1, NONSEQ, ADDR_FRAME + 12'd1, 1, BYTE, {random_main[31:16], half[15:8], random_main[7:0]});
+    half_pending = 1;
+  endtask
+
   task automatic write_changed(input int f, input int block, input bit all);
     if (all || shadow_frame != frame_geometry[f])
       queue_register(ADDR_FRAME, frame_geometry[f]);
@@ -1301,7 +1388,7 @@ module bp_search_tb;
           g++;
         if (g < frame_count && frame_first[g] <= stop) begin
           if (beat_next > 2 * frame_first[g-1]) begin
-            queue_register(ADDR_FRAME, frame_geometry[g]);
+            queue_geometry(g);
             xfer_go("register write");
             cfg_wait_idle();
             geometry_done[g] = 1;
@@ -1759,15 +1846,15 @@ module bp_search_tb;
   endtask
 
   task automatic regs_errors();
-    logic [11:0] unmapped [0:8];
+    logic [11:0] unmapped [0:7];
     logic [11:0] misaligned [0:6];
     logic [11:0] mapped [0:7];
-    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};
+    unmapped = '{12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};
     misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h013, 12'h022};
     mapped = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};
 
     // one at a time
-    for (int i = 0; i < 9; i++) begin
+    for (int i = 0; i < 8; i++) begin
       xfer_add(1, NONSEQ, unmapped[i], 1, WORD, 32'hFFFF_FFFF);
       xfer_go("unmapped write");
       xfer_add(1, NONSEQ, unmapped[i], 0, WORD, 32'd0);
@@ -1792,6 +1879,11 @@ module bp_search_tb;
     xfer_go("write to STATUS");
     xfer_add(1, NONSEQ, ADDR_BLOCKS, 1, WORD, 32'hFFFF_FFFF);
     xfer_go("write to BLOCKS");
+    xfer_add(1, NONSEQ, ADDR_ID, 1, WORD, 32'hFFFF_FFFF);
+    xfer_go("write to ID");
+    xfer_add(1, NONSEQ, ADDR_ID, 0, WORD, 32'd0);
+    xfer_expect_last(ID_VALUE, 32'hFFFF_FFFF);
+    xfer_go("read of ID");
 
     // errors between good transfers
     xfer_add(1, NONSEQ, ADDR_QP, 1, WORD, 32'd3);
@@ -2336,6 +2428,598 @@ module bp_search_tb;
     final_status(0);
   endtask
 
+  // ------------------------------------------------------------------
+  // ID register and ERROR response runs
+
+  // read-write registers in address order
+  function automatic logic [11:0] rw_address(input int r);
+    return r < 3 ? 12'(4 * r) : ADDR_LAMBDA0 + 12'(4 * (r - 3));
+  endfunction
+
+  // the seven legal pieces of a word: bytes 0 to 3, halfwords 0 and 2, the word
+  function automatic logic [1:0] legal_offset(input int n);
+    case (n)
+      1: return 2'd1;
+      2, 5: return 2'd2;
+      3: return 2'd3;
+      default: return 2'd0;
+    endcase
+  endfunction
+
+  function automatic logic [2:0] legal_size(input int n);
+    if (n < 4)
+      return BYTE;
+    return n < 6 ? HALFWORD : WORD;
+  endfunction
+
+  function automatic bit legal_piece(input logic [1:0] offset, input logic [2:0] size);
+    return size == BYTE || (size == HALFWORD && !offset[0]) || (size == WORD && offset == 2'd0);
+  endfunction
+
+  // every register read as a word, ID included
+  task automatic queue_all_reads();
+    queue_register_reads();
+    xfer_add(1, NONSEQ, ADDR_ID, 0, WORD, 32'd0);
+    xfer_expect_last(ID_VALUE, 32'hFFFF_FFFF);
+  endtask
+
+  task automatic queue_id_read(input int n);
+    xfer_add(1, draw(2) == 0 ? NONSEQ : SEQ, ADDR_ID + 12'(legal_offset(n)), 0, legal_size(n), 32'd0);
+    xfer_expect_last(ID_VALUE, 32'hFFFF_FFFF);
+  endtask
+
+  // a write to ID of any size at any offset
+  task automatic queue_id_write();
+    random_main = xorshift(random_main);
+    xfer_add(1, draw(2) == 0 ? NONSEQ : SEQ, ADDR_ID + 12'(draw(4)), 1, 3'(draw(8)),
+             random_main[0] ? ~ID_VALUE : random_main);
+  endtask
+
+  // transfers that end with ERROR
+  localparam int REFUSED_KINDS = 10;
+
+  task automatic queue_refused(input int kind);
+    int offset;
+    offset = draw(4);
+    random_main = xorshift(random_main);
+    case (kind)
+      0: queue_id_write();
+      1: xfer_add(1, NONSEQ, 12'h02C + 12'(offset), 0, BYTE, 32'd0);
+      2: xfer_add(1, NONSEQ, 12'h02C, 1, WORD, random_main);
+      3: xfer_add(1, NONSEQ, ADDR_ID + 12'(1 + 2 * draw(2)), 0, HALFWORD, 32'd0);
+      4: xfer_add(1, NONSEQ, ADDR_ID + 12'(1 + draw(3)), 0, WORD, 32'd0);
+      5: xfer_add(1, NONSEQ, ADDR_ID, 0, 3'(3 + draw(5)), 32'd0);
+      6: xfer_add(1, NONSEQ, ADDR_STATUS + 12'(offset), 1, BYTE, random_main);
+      7: xfer_add(1, NONSEQ, ADDR_BLOCKS, 1, HALFWORD, random_main);
+      8: xfer_add(1, NONSEQ, 12'h428 + 12'(offset), 0, BYTE, 32'd0);
+      default: xfer_add(1, NONSEQ, ADDR_QP + 12'd2, 1, WORD, random_main);
+    endcase
+  endtask
+
+  // A transfer offered in the first cycle of an ERROR response and withdrawn
+  // in the second. Each would change a register if the slave took it.
+  localparam int WITHDRAWN_KINDS = 5;
+
+  task automatic queue_withdrawn(input int kind);
+    int table_word;
+    table_word = draw(4);
+    random_main = xorshift(random_main);
+    case (kind)
+      0: xfer_add(1, NONSEQ, ADDR_QP, 1, WORD, ~shadow_qp);
+      1: xfer_add(1, NONSEQ, ADDR_CTRL, 1, BYTE, {random_main[31:2], ~shadow_ctrl[1], 1'b1});
+      2: xfer_add(1, SEQ, ADDR_LAMBDA0 + 12'(4 * table_word) + 12'd2, 1, HALFWORD, ~shadow_lambda[table_word]);
+      3: xfer_add(1, NONSEQ, ADDR_FRAME, 1, WORD, ~shadow_frame);
+      default: xfer_add(1, NONSEQ, ADDR_ID, 0, WORD, 32'd0);
+    endcase
+    xfer_cancel_last();
+  endtask
+
+  // The transfer whose address phase is in the second ERROR cycle, and the
+  // reads that check its own outcome. CFG_BUSY must be low before it.
+  localparam int FOLLOWER_KINDS = 7;
+
+  task automatic queue_follower(input int kind);
+    logic [11:0] addr;
+    logic [31:0] data;
+    int n;
+    n = draw(7);
+    addr = rw_address(draw(7));
+    random_main = xorshift(random_main);
+    data = random_main;
+    case (kind)
+      0: queue_id_read(n);
+      1: begin
+        // ENABLE stays clear
+        if (addr == ADDR_CTRL)
+          data[0] = 1'b0;
+        xfer_add(1, NONSEQ, addr + 12'(legal_offset(n)), 1, legal_size(n), data);
+        xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+        xfer_expect_last(32'd1, 32'hFFFF_FFF1);
+        xfer_add(1, NONSEQ, addr, 0, WORD, 32'd0);
+      end
+      2: xfer_add(1, SEQ, addr + 12'(legal_offset(n)), 0, legal_size(n), 32'd0);
+      3: begin
+        xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+        xfer_expect_last(32'd0, 32'hFFFF_FFF1);
+      end
+      4: begin
+        queue_refused(draw(REFUSED_KINDS));
+        queue_id_read(n);
+      end
+      5: begin
+        xfer_add(1, IDLE, addr, 1, WORD, data);
+        queue_id_read(n);
+      end
+      default: begin
+        xfer_add(0, NONSEQ, ADDR_QP, 1, WORD, ~shadow_qp);
+        xfer_add(1, NONSEQ, ADDR_QP, 0, WORD, 32'd0);
+      end
+    endcase
+  endtask
+
+  // ID at every legal size and lane, alone, after writes whose data phase
+  // it overlaps, and back to back: the whole word on all four lanes
+  task automatic id_reads();
+    for (int n = 0; n < 7; n++) begin
+      queue_id_read(n);
+      xfer_go($sformatf("ID read of size %0d at offset %0d", legal_size(n), legal_offset(n)));
+    end
+    for (int n = 0; n < 7; n++) begin
+      random_main = xorshift(random_main);
+      xfer_add(1, NONSEQ, ADDR_LAMBDA0 + 12'(4 * (n % 4)), 1, WORD, random_main);
+      queue_id_read(n);
+    end
+    for (int n = 6; n >= 0; n--)
+      queue_id_read(n);
+    xfer_go("ID reads after writes and back to back");
+    cfg_wait_idle();
+  endtask
+
+  // Writes to ID of every size at every offset, each followed at once by a
+  // STATUS read in whose transfer CFG_BUSY must still read 0. The registers
+  // hold random values first, so that a write taken by any of them shows.
+  task automatic id_writes();
+    for (int r = 0; r < 7; r++) begin
+      random_main = xorshift(random_main);
+      xfer_add(1, NONSEQ, rw_address(r), 1, WORD, r == 0 ? {random_main[31:1], 1'b0} : random_main);
+    end
+    xfer_go("registers set to random values");
+    cfg_wait_idle();
+    for (int s = 0; s < 8; s++) begin
+      for (int a = 0; a < 4; a++) begin
+        random_main = xorshift(random_main);
+        xfer_add(1, draw(2) == 0 ? NONSEQ : SEQ, ADDR_ID + 12'(a), 1, 3'(s), a % 2 ? ~ID_VALUE : random_main);
+        xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+        xfer_expect_last(32'd0, 32'hFFFF_FFF1);
+      end
+      queue_all_reads();
+      xfer_go($sformatf("writes of size %0d to ID", s));
+    end
+  endtask
+
+  // Misaligned and oversized reads of ID, then unmapped words next to it and
+  // aliases of it, read and written with every legal piece
+  task automatic id_neighbours();
+    logic [11:0] words [0:13];
+    words = '{12'h00C, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h068, 12'h0A8, 12'h128, 12'h228, 12'h428,
+              12'h828, 12'hFE8, 12'hFFC};
+    for (int s = 0; s < 8; s++)
+      for (int a = 0; a < 4; a++)
+        if (!legal_piece(2'(a), 3'(s)))
+          xfer_add(1, NONSEQ, ADDR_ID + 12'(a), 0, 3'(s), 32'd0);
+    queue_id_read(6);
+    xfer_go("misaligned and oversized reads of ID");
+
+    for (int w = 0; w < 14; w++) begin
+      for (int n = 0; n < 7; n++) begin
+        random_main = xorshift(random_main);
+        xfer_add(1, NONSEQ, words[w] + 12'(legal_offset(n)), 1, legal_size(n),
+                 random_main[0] ? ~ID_VALUE : random_main);
+        xfer_add(1, SEQ, words[w] + 12'(legal_offset(n)), 0, legal_size(n), 32'd0);
+      end
+      queue_all_reads();
+      xfer_go($sformatf("unmapped word %h", words[w]));
+    end
+    cfg_wait_idle();
+  endtask
+
+  // The transfer after a write to ID: on the bus through both ERROR cycles,
+  // then put there in the second cycle in place of a withdrawn one
+  task automatic id_second_cycle();
+    for (int k = 0; k < 2 * FOLLOWER_KINDS; k++) begin
+      cfg_wait_idle();
+      queue_id_write();
+      if (k >= FOLLOWER_KINDS)
+        queue_withdrawn(draw(WITHDRAWN_KINDS));
+      queue_follower(k % FOLLOWER_KINDS);
+      queue_all_reads();
+      xfer_go($sformatf("transfer of kind %0d in the second cycle of an ID write's ERROR%s", k % FOLLOWER_KINDS,
+                        k >= FOLLOWER_KINDS ? ", address changed" : ""));
+    end
+    cfg_wait_idle();
+  endtask
+
+  // hclk cycle at which the STATUS reads among a batch's transfers first
+  // show CFG_BUSY low, or -1; a read of 1 after a read of 0 is an error
+  task automatic busy_fall(input int count, input string what, inout int fall, inout bit seen_high);
+    for (int i = 0; i < count; i++) begin
+      if (xfer_addr[i] != ADDR_STATUS || xfer_write[i])
+        continue;
+      if (xfer_rdata[i][0] === 1'b1) begin
+        if (fall >= 0)
+          fail($sformatf("%s: CFG_BUSY read 1 again, %0d cycles after it had fallen", what, xfer_end[i] - fall));
+        seen_high = 1;
+      end else if (fall < 0) begin
+        fall = xfer_end[i];
+      end
+    end
+  endtask
+
+  // With clk_core slower than hclk a configuration transfer stays under way
+  // for many hclk cycles. Writes to ID while it is must neither clear
+  // CFG_BUSY nor hold it up, and once it has fallen must not raise it.
+  task automatic id_busy();
+    int start;
+    int fall;
+    int base_cycles;
+    int busy_cycles;
+    int pairs;
+    int count;
+    bit seen_high;
+    set_core_period(SLOW_CORE_NS);
+    repeat (4) @(posedge clk_core);
+    cfg_wait_idle();
+
+    // a LAMBDA3 write, then STATUS reads back to back
+    random_main = xorshift(random_main);
+    xfer_add(1, NONSEQ, ADDR_LAMBDA0 + 12'hC, 1, WORD, random_main);
+    for (int i = 1; i < MAX_XFERS; i++)
+      xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+    xfer_go("STATUS reads after a LAMBDA3 write");
+    start = xfer_end[0];
+    fall = -1;
+    seen_high = 0;
+    busy_fall(MAX_XFERS, "LAMBDA3 write alone", fall, seen_high);
+    if (fall < 0)
+      fatal($sformatf("bench: CFG_BUSY still high %0d hclk cycles after a write", MAX_XFERS));
+    base_cycles = fall - start;
+
+    // the same write, then writes to ID each followed by a STATUS read
+    cfg_wait_idle();
+    random_main = xorshift(random_main);
+    xfer_add(1, NONSEQ, ADDR_LAMBDA0 + 12'hC, 1, WORD, random_main);
+    fall = -1;
+    seen_high = 0;
+    pairs = 0;
+    while (pairs < 64 || fall < 0) begin
+      for (int i = 0; i < 20; i++) begin
+        random_main = xorshift(random_main);
+        xfer_add(1, NONSEQ, ADDR_ID + 12'(pairs % 4), 1, 3'(pairs / 4 % 8), random_main);
+        xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+        pairs++;
+      end
+      count = xfer_count;
+      xfer_go("writes to ID while a configuration transfer is under way");
+      if (pairs == 20)
+        start = xfer_end[0];
+      busy_fall(count, "writes to ID", fall, seen_high);
+      if (fall < 0 && pairs >= 200) begin
+        fail($sformatf("CFG_BUSY stays high through %0d writes to ID after a LAMBDA3 write", pairs));
+        break;
+      end
+    end
+    busy_cycles = fall - start;
+    $display("CFG_BUSY fell %0d hclk cycles after a LAMBDA3 write alone, %0d with writes to ID in between",
+             base_cycles, busy_cycles);
+    if (!seen_high)
+      fail("bench: CFG_BUSY never read 1 between the writes to ID, so the check at 1 did not run");
+    // three cycles a pair, and up to two core cycles of synchronizer phase each way
+    if (busy_cycles > base_cycles + 12)
+      fail($sformatf("CFG_BUSY fell %0d hclk cycles after the write with writes to ID in between, %0d without",
+                     busy_cycles, base_cycles));
+    queue_all_reads();
+    xfer_go("registers after the writes to ID");
+    set_core_period(nominal_period_ns);
+    repeat (4) @(posedge clk_core);
+    cfg_wait_idle();
+  endtask
+
+  // ID holds its value through a core reset and right after a fabric reset
+  task automatic id_resets();
+    assert_core_reset(3 * CORE_RESET_EDGES);
+    for (int n = 0; n < 7; n++)
+      queue_id_read(n);
+    xfer_go("ID during a core reset");
+    wait (!core_hold_active);
+    queue_id_read(6);
+    xfer_go("ID at the first edge after a core reset", 0);
+    wait_status(1, 1, "CORE_READY after the core reset");
+    cfg_wait_idle();
+
+    @(posedge hclk);
+    #(2.0 * HCLK_HALF_NS * (0.1 + 0.08 * draw(10)));
+    assert_fabric_reset(FABRIC_RESET_EDGES, 1);
+    wait (!fabric_hold_active);
+    for (int n = 6; n >= 0; n--)
+      queue_id_read(n);
+    xfer_go("ID at the first edge after a fabric reset", 0);
+    wait_status(1, 1, "CORE_READY after the fabric reset");
+    cfg_wait_idle();
+  endtask
+
+  task automatic run_id_regs();
+    load_case("short");
+    traffic_defaults();
+    answer_checks = 1;
+    wait_status(1, 1, "CORE_READY after reset");
+    cfg_wait_idle();
+    id_reads();
+    id_writes();
+    id_neighbours();
+    id_second_cycle();
+    id_busy();
+    id_resets();
+
+    // the block still decides as the model does
+    reg_write(ADDR_CTRL, 32'd0);
+    cfg_wait_idle();
+    run_case();
+    final_status(0);
+  endtask
+
+  // Every kind of refused transfer, followed by every kind of transfer put
+  // on the bus in its second ERROR cycle in place of a withdrawn one, then a
+  // chain of refused transfers each replaced that way
+  task automatic run_error_change();
+    load_case("short");
+    traffic_defaults();
+    answer_checks = 1;
+    wait_status(1, 1, "CORE_READY after reset");
+    cfg_wait_idle();
+    for (int e = 0; e < REFUSED_KINDS; e++) begin
+      for (int f = 0; f < FOLLOWER_KINDS; f++) begin
+        cfg_wait_idle();
+        queue_refused(e);
+        queue_withdrawn(draw(WITHDRAWN_KINDS));
+        queue_follower(f);
+        queue_all_reads();
+        xfer_go($sformatf("refused transfer of kind %0d, then one of kind %0d in its second cycle", e, f));
+      end
+    end
+    cfg_wait_idle();
+    for (int k = 0; k < 8; k++) begin
+      queue_refused(draw(REFUSED_KINDS));
+      queue_withdrawn(draw(WITHDRAWN_KINDS));
+    end
+    queue_id_read(draw(7));
+    queue_all_reads();
+    xfer_go("refused transfers in a chain, each address changed in the second cycle");
+
+    reg_write(ADDR_CTRL, 32'd0);
+    cfg_wait_idle();
+    run_case();
+    final_status(0);
+  endtask
+
+  // one byte lane of FRAME, random data on the other lanes, then FRAME read back
+  task automatic frame_lane_write(input int lane, input logic [31:0] value, input string what);
+    logic [31:0] lanes;
+    lanes = lane_word(4'b0001 << lane);
+    random_main = xorshift(random_main);
+    xfer_add(1, NONSEQ, ADDR_FRAME + 12'(lane), 1, BYTE, (value & lanes) | (random_main & ~lanes));
+    xfer_add(1, NONSEQ, ADDR_FRAME, 0, WORD, 32'd0);
+    xfer_go(what);
+    cfg_wait_idle();
+  endtask
+
+  // lambda table and QP of frame f, with FRAME left as it is
+  task automatic write_lambda_qp(input int f);
+    for (int i = 0; i < 4; i++)
+      queue_register(ADDR_LAMBDA0 + 12'(4 * i), frame_lambda[f][i]);
+    queue_register(ADDR_QP, 32'(qp_mem[frame_first[f]]));
+    xfer_go("lambda table and QP");
+    cfg_wait_idle();
+  endtask
+
+  // ENABLE cleared and the short case from its start
+  task automatic short_again();
+    ready_rule = 0;
+    ready_rearm = 0;
+    queue_enable(0);
+    xfer_go("ENABLE cleared");
+    cfg_wait_idle();
+    rewind_case();
+    load_case("short");
+  endtask
+
+  // LINE_BLOCKS goes from 256 to its new value in two byte writes around a
+  // frame start. Before the search start: lane 0 (272, runs as 256), ENABLE
+  // seen, then lane 1 (16) with none and then 15 of the first block's pixels
+  // accepted, and the short case must run 16 blocks wide. After the search
+  // start: lane 1 (0, runs as 16), ENABLE, then lane 0 (200) once the first
+  // decision has left. The short case must still run 16 wide, and the frame
+  // after it, frame 0 of frame_change, 200 wide.
+  task automatic half_line_enable();
+    logic [31:0] start_value;
+    logic [31:0] short_geometry;
+    logic [31:0] next_geometry;
+    logic [8:0] early_half;
+    logic [8:0] late_half;
+    int next_blocks;
+    bit single_qp;
+
+    // the frame that follows the short case
+    load_case("frame_change");
+    next_geometry = frame_geometry[0];
+    next_blocks = frame_blocks[0];
+    single_qp = 1;
+    for (int b = 1; b < next_blocks; b++)
+      single_qp &= qp_mem[b] == qp_mem[0];
+
+    load_case("short");
+    traffic_defaults();
+    short_geometry = frame_geometry[0];
+    start_value = {short_geometry[31:16], 16'h0100};
+    early_half = {start_value[8], short_geometry[7:0]};
+    late_half = {next_geometry[8], start_value[7:0]};
+    for (int b = 1; b < block_count; b++)
+      single_qp &= qp_mem[b] == qp_mem[0];
+    if (frame_count != 1 || !single_qp || next_geometry[31:16] != short_geometry[31:16]
+        || line_limit(early_half) == frame_line_blocks[0] || line_limit(late_half) != frame_line_blocks[0]
+        || late_half == start_value[8:0] || line_limit(next_geometry[8:0]) == frame_line_blocks[0])
+      fatal("bench: the short case and frame 0 of frame_change do not fit the half-written LINE_BLOCKS run");
+    wait_status(1, 1, "CORE_READY after reset");
+    cfg_wait_idle();
+    write_lambda_qp(0);
+
+    // lane 1 in after ENABLE, before the search start
+    for (int held = 0; held < 16; held += 15) begin
+      $display("LINE_BLOCKS %0d, then %0d (runs as %0d) before ENABLE, then %0d with %0d pixels accepted",
+               start_value[8:0], early_half, line_limit(early_half), short_geometry[8:0], held);
+      if (shadow_ctrl[0])
+        short_again();
+      reg_write(ADDR_FRAME, start_value);
+      cfg_wait_idle();
+      frame_lane_write(0, short_geometry, "lane 0 of LINE_BLOCKS before ENABLE");
+      block_fill = 0;
+      queue_enable(1);
+      xfer_go("ENABLE set with LINE_BLOCKS half-written");
+      cfg_wait_idle();
+      ready_rearm = 1;
+      pixel_stop = held;
+      wait_pixels(held);
+      frame_lane_write(1, short_geometry, "lane 1 of LINE_BLOCKS after ENABLE was seen");
+      pixel_stop = 16 * block_count;
+      wait_drained();
+      check_latency("LINE_BLOCKS completed before the first search start");
+      final_status(0);
+    end
+
+    // lane 0 in after the first search start
+    $display("LINE_BLOCKS %0d, then %0d (runs as %0d) before ENABLE, then %0d after the first decision",
+             start_value[8:0], late_half, line_limit(late_half), next_geometry[8:0]);
+    short_again();
+    reg_write(ADDR_FRAME, start_value);
+    cfg_wait_idle();
+    frame_lane_write(1, next_geometry, "lane 1 of LINE_BLOCKS before ENABLE");
+    block_fill = 0;
+    queue_enable(1);
+    xfer_go("ENABLE set with LINE_BLOCKS half-written");
+    cfg_wait_idle();
+    ready_rearm = 1;
+
+    // The rest of the frame waits for lane 0, so that a core taking the new
+    // width mid-frame is seen in every later block.
+    pixel_stop = 16;
+    wait_beats(2);
+    frame_lane_write(0, next_geometry, "lane 0 of LINE_BLOCKS after the first decision");
+    pixel_stop = 16 * block_count;
+    wait_drained();
+    check_latency("frame started with LINE_BLOCKS half-written");
+
+    // next frame without a restart, so its frame_odd is 1
+    rewind_case();
+    load_case("frame_change");
+    block_count = next_blocks;
+    frame_odd_flip[0] = 1;
+    write_lambda_qp(0);
+    pixel_stop = 16 * block_count;
+    wait_drained();
+    check_latency("frame after the one started half-written");
+    final_status(0);
+  endtask
+
+  // In the mixed case the frame of 256 blocks a row follows one of 19 at
+  // full rate. Its geometry goes in without lane 0 (LINE_BLOCKS 0x113, which
+  // runs as 256), and lane 0 follows once the frame has started.
+  task automatic half_line_frames();
+    load_case("mixed");
+    traffic_defaults();
+    for (int g = 1; g < frame_count && half_frame < 0; g++)
+      if (!frame_restart[g] && frame_geometry[g][15:8] != frame_geometry[g-1][15:8]
+          && frame_geometry[g][7:0] != frame_geometry[g-1][7:0]
+          && line_limit({frame_geometry[g][8], frame_geometry[g-1][7:0]}) == frame_line_blocks[g]
+          && frame_line_blocks[g] != frame_line_blocks[g-1])
+        half_frame = g;
+    if (half_frame < 0)
+      fatal("bench: no frame of the mixed case can start with LINE_BLOCKS half-written");
+    run_case();
+    if (half_pending)
+      fail("bench: lane 0 of LINE_BLOCKS was never written");
+    final_status(parity_seen);
+    half_frame = -1;
+  endtask
+
+  // outputs known once their reset has ended, in the power-up runs
+  bit judge_known;
+
+  always @(posedge clk_core) begin
+    if (judge_known && rst_core_n === 1'b1 && $isunknown({pix_ready, dec_valid}))
+      fail($sformatf("pix_ready %b, dec_valid %b unknown after power-up", pix_ready, dec_valid));
+  end
+
+  always @(posedge hclk) begin
+    if (judge_known && hresetn === 1'b1 && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
+      fail($sformatf("hreadyout %b, hresp %b, hrdata %h unknown after power-up", ahb_hreadyout, ahb_hresp,
+                     ahb_hrdata));
+  end
+
+  // Power-up with both resets at their minimum lengths: rst_core_n for 16
+  // clk_core and 4 hclk cycles, hresetn for 4 hclk cycles and until 4 hclk
+  // edges after the core reset has acted, 3 clk_core edges after it fell.
+  task automatic powerup_reset();
+    int edges;
+    int after_acted;
+    core_assert_time = $realtime;
+    core_hold_edges = CORE_RESET_EDGES;
+    core_hold_active = 1;
+    edges = 0;
+    after_acted = 0;
+    do begin
+      @(posedge hclk);
+      edges++;
+      if (cycle >= 3) begin
+        after_acted++;
+        judge_core = 1;
+      end
+      if (hclk_cycle >= 2)
+        judge_fabric = 1;
+    end while (edges < FABRIC_RESET_EDGES || after_acted < FABRIC_RESET_EDGES);
+    #(HOLD_NS);
+    hresetn = 1'b1;
+    judge_known = 1;
+    $display("power-up: hresetn low for %0d hclk edges, %0d of them after the core reset acted", edges,
+             after_acted);
+  endtask
+
+  // The first transfers at the first edge after hresetn rises, then the
+  // short case
+  task automatic run_powerup();
+    answer_checks = 1;
+    queue_id_read(6);
+    for (int r = 0; r < 7; r++)
+      xfer_add(1, NONSEQ, rw_address(r), 0, WORD, 32'd0);
+    xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+    xfer_expect_last(32'd0, 32'hFFFF_FFFC);
+    xfer_add(1, NONSEQ, ADDR_BLOCKS, 0, WORD, 32'd0);
+    xfer_expect_last(32'd0, 32'hFFFF_FFFF);
+    for (int n = 0; n < 6; n++)
+      queue_id_read(n);
+    xfer_go("first transfers after power-up", 0);
+    wait (!core_hold_active);
+    wait_status(1, 1, "CORE_READY after power-up");
+    cfg_wait_idle();
+    xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+    xfer_expect_last(32'h0000_0002, 32'hFFFF_FFFF);
+    xfer_go("STATUS after power-up");
+
+    load_case("short");
+    traffic_defaults();
+    run_case();
+    check_latency("short case after power-up");
+    final_status(0);
+  endtask
+
   // ------------------------------------------------------------------
   // main
 
@@ -2489,6 +3173,10 @@ module bp_search_tb;
     parity_wanted = 0;
     parity_core = 0;
     parity_checked = 0;
+    half_frame = -1;
+    half_pending = 0;
+    answer_checks = 0;
+    judge_known = 0;
     core_reset_hclk_edges = 0;
     fabric_reset_edges = 0;
     xfer_count = 0;
@@ -2535,10 +3223,19 @@ module bp_search_tb;
     for (int r = 0; r < run_names.size(); r++) begin
       test_name = run_names[r];
       start_state();
+      if (test_name == "powerup_slow")
+        set_core_period(SLOW_CORE_NS);
       $display("run %s, seed %0d, clk_core period %.4f ns", test_name, seed, core_period_ns);
       clocks_on = 1;
 
-      initial_reset();
+      // every flip-flop starts unknown only in the first run
+      if (test_name == "powerup" || test_name == "powerup_slow") begin
+        if (r > 0)
+          fatal($sformatf("bench: %s must be the first run of its list", test_name));
+        powerup_reset();
+      end else begin
+        initial_reset();
+      end
 
       case (test_name)
         "workload": run_workload();
@@ -2556,6 +3253,11 @@ module bp_search_tb;
         "lanes": run_lanes();
         "enable_lanes": run_enable_lanes();
         "cfg_lanes": run_cfg_lanes();
+        "id_regs": run_id_regs();
+        "error_change": run_error_change();
+        "line_half": half_line_frames();
+        "line_half_enable": half_line_enable();
+        "powerup", "powerup_slow": run_powerup();
         default: fatal($sformatf("unknown test %s", test_name));
       endcase
 
