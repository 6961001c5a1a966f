--- a/tb/bp_search_tb.sv
+++ b/tb/bp_search_tb.sv
@@ -1,4 +1,5 @@
-// Self-checking top-level testbench of bp_search, one scenario per +test run.
+// Self-checking top-level testbench of bp_search, one scenario per +test name;
+// a comma-separated list runs its scenarios in turn.
 module bp_search_tb;
   timeunit 1ns;
   timeprecision 1ps;
@@ -48,6 +49,8 @@
   localparam logic [1:0] BUSY = 2'b01;
   localparam logic [1:0] NONSEQ = 2'b10;
   localparam logic [1:0] SEQ = 2'b11;
+  localparam logic [2:0] BYTE = 3'b000;
+  localparam logic [2:0] HALFWORD = 3'b001;
   localparam logic [2:0] WORD = 3'b010;
 
   // ports
@@ -106,6 +109,8 @@
   );
 
   // run settings
+  string test_list;
+  string run_names [$];
   string test_name;
   string case_name;
   int seed;
@@ -140,6 +145,7 @@
   int decided_cycle [0:MAX_BLOCKS-1];
 
   // status of the run
+  string failed_runs;
   int errors;
   bit finished;
   int cycle;
@@ -162,6 +168,9 @@
   bit full_rate;
   bit blocks_reads;
   bit decoy_writes;
+  bit lane_config;
+  bit lane_enable;
+  int enable_pattern;
 
   // random streams, one per process
   logic [31:0] random_pixel;
@@ -189,11 +198,14 @@
       return;
     finished = 1;
     $display("%0d decision beats checked", beats_checked);
-    if (errors == 0) begin
+    if (errors == 0 && failed_runs == "") begin
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL");
-      $error("%0d errors in run %s", errors, test_name);
+      if (errors != 0)
+        $error("%0d errors in run %s", errors, test_name);
+      else
+        $error("errors in earlier runs:%s", failed_runs);
     end
     $finish;
   endtask
@@ -679,10 +691,19 @@
     endcase
   endfunction
 
+  // bit mask of the byte lanes that a transfer of this size carries
+  function automatic logic [31:0] lane_bits(input logic [11:0] addr, input logic [2:0] size);
+    case (size)
+      BYTE: return 32'h0000_00FF << (8 * addr[1:0]);
+      HALFWORD: return addr[1] ? 32'hFFFF_0000 : 32'h0000_FFFF;
+      default: return 32'hFFFF_FFFF;
+    endcase
+  endfunction
+
   function automatic bit reg_access_ok(input logic [11:0] addr, input bit write, input logic [2:0] size);
-    if (size != WORD || addr[1:0] != 2'b00)
+    if (size > WORD || (size == HALFWORD && addr[0]) || (size == WORD && addr[1:0] != 2'b00))
       return 0;
-    case (addr)
+    case ({addr[11:2], 2'b00})
       ADDR_CTRL, ADDR_FRAME, ADDR_QP, 12'h010, 12'h014, 12'h018, 12'h01C: return 1;
       ADDR_STATUS, ADDR_BLOCKS: return !write;
       default: return 0;
@@ -723,6 +744,8 @@
   // expected answers, in bus order, and the register file after the writes
   task automatic xfer_prepare();
     logic [31:0] value;
+    logic [31:0] lanes;
+    logic [11:0] word;
     if (xfer_count > MAX_XFERS)
       fatal("bench: too many queued bus transfers");
     for (int i = 0; i < xfer_count; i++) begin
@@ -733,20 +756,23 @@
         xfer_mask[i] = 32'd0;
       end
       if (xfer_taken[i] && xfer_ok[i]) begin
-        value = xfer_wdata[i] & reg_bits(xfer_addr[i]);
+        word = {xfer_addr[i][11:2], 2'b00};
+        lanes = lane_bits(xfer_addr[i], xfer_size[i]);
+        value = (shadow_value(word) & ~lanes) | (xfer_wdata[i] & lanes & reg_bits(word));
         if (xfer_write[i]) begin
-          case (xfer_addr[i])
+          case (word)
             ADDR_CTRL: shadow_ctrl = value;
             ADDR_FRAME: shadow_frame = value;
             ADDR_QP: shadow_qp = value;
-            default: shadow_lambda[xfer_addr[i][3:2]] = value;
+            default: shadow_lambda[word[3:2]] = value;
           endcase
         end else if (!xfer_given[i]) begin
-          if (xfer_addr[i] != ADDR_STATUS && xfer_addr[i] != ADDR_BLOCKS) begin
-            xfer_expect[i] = shadow_value(xfer_addr[i]);
+          // a read of any size returns the whole word
+          if (word != ADDR_STATUS && word != ADDR_BLOCKS) begin
+            xfer_expect[i] = shadow_value(word);
             xfer_mask[i] = 32'hFFFF_FFFF;
           end else begin
-            xfer_mask[i] = ~reg_bits(xfer_addr[i]);
+            xfer_mask[i] = ~reg_bits(word);
           end
         end
       end
@@ -917,6 +943,160 @@
   endtask
 
   // ------------------------------------------------------------------
+  // byte and halfword writes
+
+  // four-bit lane mask widened to the data bits
+  function automatic logic [31:0] lane_word(input logic [3:0] mask);
+    return {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}};
+  endfunction
+
+  function automatic logic [2:0] piece_size(input logic [3:0] mask);
+    case ($countones(mask))
+      1: return BYTE;
+      2: return HALFWORD;
+      default: return WORD;
+    endcase
+  endfunction
+
+  function automatic logic [1:0] piece_offset(input logic [3:0] mask);
+    for (int n = 0; n < 4; n++)
+      if (mask[n])
+        return 2'(n);
+    return 2'd0;
+  endfunction
+
+  // one refused transfer, of a kind picked at random
+  task automatic queue_error();
+    int kind;
+    int offset;
+    int oversize;
+    logic [31:0] data;
+    kind = draw(6);
+    offset = draw(4);
+    oversize = 3 + draw(5);
+    random_main = xorshift(random_main);
+    data = random_main;
+    case (kind)
+      0: xfer_add(1, NONSEQ, ADDR_STATUS + 12'(offset), 1, BYTE, data);
+      1: xfer_add(1, NONSEQ, 12'h028 + 12'(offset), 1, BYTE, data);
+      2: xfer_add(1, NONSEQ, ADDR_QP + 12'd3, 1, HALFWORD, data);
+      3: xfer_add(1, NONSEQ, ADDR_FRAME + 12'd2, 1, WORD, data);
+      4: xfer_add(1, NONSEQ, ADDR_LAMBDA0, 1, 3'(oversize), data);
+      default: xfer_add(1, NONSEQ, 12'h048, 0, HALFWORD, 32'd0);
+    endcase
+  endtask
+
+  // Writes the value as pieces that together cover the four lanes, in
+  // random order, with random data on the lanes that a piece leaves out.
+  // A refused transfer goes just ahead of the first byte piece, so that the
+  // piece is taken in the second cycle of the ERROR response. STATUS and
+  // the register are read back after the last piece.
+  task automatic queue_pieces(input logic [11:0] addr, input logic [31:0] value);
+    logic [3:0] masks [0:3];
+    logic [3:0] swap;
+    logic [31:0] lanes;
+    logic [1:0] trans;
+    int count;
+    int split;
+    int pick;
+    bit error_done;
+
+    // LINE_BLOCKS always goes in two byte writes
+    split = addr == ADDR_FRAME ? 2 + 2 * draw(2) : draw(5);
+    case (split)
+      0: masks = '{4'b1111, 4'b0000, 4'b0000, 4'b0000};
+      1: masks = '{4'b0011, 4'b1100, 4'b0000, 4'b0000};
+      2: masks = '{4'b0001, 4'b0010, 4'b0100, 4'b1000};
+      3: masks = '{4'b0011, 4'b0100, 4'b1000, 4'b0000};
+      default: masks = '{4'b0001, 4'b0010, 4'b1100, 4'b0000};
+    endcase
+    count = 0;
+    while (count < 4 && masks[count] != 4'b0000)
+      count++;
+
+    // shuffle
+    for (int i = count - 1; i > 0; i--) begin
+      pick = draw(i + 1);
+      swap = masks[i];
+      masks[i] = masks[pick];
+      masks[pick] = swap;
+    end
+
+    error_done = 0;
+    for (int i = 0; i < count; i++) begin
+      if (!error_done && piece_size(masks[i]) == BYTE) begin
+        queue_error();
+        error_done = 1;
+      end
+      trans = draw(2) == 0 ? NONSEQ : SEQ;
+      lanes = lane_word(masks[i]);
+      random_main = xorshift(random_main);
+      xfer_add(1, trans, addr + 12'(piece_offset(masks[i])), 1, piece_size(masks[i]),
+               (value & lanes) | (random_main & ~lanes));
+    end
+    xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+    xfer_expect_last(32'd1, 32'hFFFF_FFF1);
+    xfer_add(1, NONSEQ, addr, 0, WORD, 32'd0);
+  endtask
+
+  // a configuration write, in pieces when lane_config is set
+  task automatic queue_register(input logic [11:0] addr, input logic [31:0] value);
+    if (lane_config)
+      queue_pieces(addr, value);
+    else
+      xfer_add(1, NONSEQ, addr, 1, WORD, value);
+  endtask
+
+  // clear and set sizes of successive ENABLE changes
+  function automatic logic [2:0] enable_size(input bit value);
+    case (enable_pattern % 6)
+      0: return value ? WORD : BYTE;
+      1: return value ? BYTE : WORD;
+      2: return value ? BYTE : HALFWORD;
+      3: return value ? HALFWORD : BYTE;
+      4: return BYTE;
+      default: return HALFWORD;
+    endcase
+  endfunction
+
+  // A CTRL write of ENABLE. With lane_enable set its size follows
+  // enable_size, PAR_INJECT keeps its value and every unlisted bit is random.
+  task automatic queue_enable(input bit value);
+    if (!lane_enable) begin
+      xfer_add(1, NONSEQ, ADDR_CTRL, 1, WORD, {shadow_ctrl[31:1], value});
+      return;
+    end
+    random_main = xorshift(random_main);
+    xfer_add(1, NONSEQ, ADDR_CTRL, 1, enable_size(value), {random_main[31:2], shadow_ctrl[1], value});
+    if (value)
+      enable_pattern++;
+  endtask
+
+  // CTRL writes that leave lane 0 out, with ENABLE and PAR_INJECT driven
+  // opposite to their values on hwdata
+  task automatic queue_ctrl_upper();
+    logic [11:0] offsets [0:3];
+    logic [2:0] sizes [0:3];
+    offsets = '{12'h001, 12'h002, 12'h003, 12'h002};
+    sizes = '{BYTE, BYTE, BYTE, HALFWORD};
+    for (int i = 0; i < 4; i++) begin
+      random_main = xorshift(random_main);
+      xfer_add(1, NONSEQ, ADDR_CTRL + offsets[i], 1, sizes[i], {random_main[31:2], ~shadow_ctrl[1], ~shadow_ctrl[0]});
+    end
+    xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+    xfer_expect_last(32'd1, 32'hFFFF_FFF1);
+    xfer_add(1, NONSEQ, ADDR_CTRL, 0, WORD, 32'd0);
+  endtask
+
+  // every register read as a word
+  task automatic queue_register_reads();
+    for (int r = 0; r < 7; r++)
+      xfer_add(1, NONSEQ, r < 3 ? 12'(4 * r) : ADDR_LAMBDA0 + 12'(4 * (r - 3)), 0, WORD, 32'd0);
+    xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+    xfer_add(1, NONSEQ, ADDR_BLOCKS, 0, WORD, 32'd0);
+  endtask
+
+  // ------------------------------------------------------------------
   // agent: configuration changes that traffic waits for
 
   bit parity_checked;
@@ -994,12 +1174,12 @@
 
   task automatic write_changed(input int f, input int block, input bit all);
     if (all || shadow_frame != frame_geometry[f])
-      xfer_add(1, NONSEQ, ADDR_FRAME, 1, WORD, frame_geometry[f]);
+      queue_register(ADDR_FRAME, frame_geometry[f]);
     for (int i = 0; i < 4; i++)
       if (all || shadow_lambda[i] != frame_lambda[f][i])
-        xfer_add(1, NONSEQ, ADDR_LAMBDA0 + 12'(4 * i), 1, WORD, frame_lambda[f][i]);
+        queue_register(ADDR_LAMBDA0 + 12'(4 * i), frame_lambda[f][i]);
     if (all || shadow_qp != 32'(qp_mem[block]))
-      xfer_add(1, NONSEQ, ADDR_QP, 1, WORD, 32'(qp_mem[block]));
+      queue_register(ADDR_QP, 32'(qp_mem[block]));
     if (xfer_count > 0)
       xfer_go("configuration");
   endtask
@@ -1017,7 +1197,7 @@
     bit consecutive;
     first = frame_first[f];
     drain = lambda_differs(f) || shadow_qp != 32'(qp_mem[first]);
-    consecutive = toggle_mix && restarts_done % 2 == 0;
+    consecutive = toggle_mix ? restarts_done % 2 == 0 : lane_enable;
     if (shadow_ctrl[0]) begin
       if (partial_blocks)
         send_partial();
@@ -1027,18 +1207,20 @@
         if (drain)
           wait_beats(2 * first);
         write_changed(f, first, 0);
-        xfer_add(1, NONSEQ, ADDR_CTRL, 1, WORD, {shadow_ctrl[31:1], 1'b0});
-        xfer_add(1, NONSEQ, ADDR_CTRL, 1, WORD, {shadow_ctrl[31:1], 1'b1});
+        queue_enable(0);
+        queue_enable(1);
         block_fill = 0;
         xfer_go("ENABLE cleared and set in consecutive transfers");
       end else begin
-        reg_write(ADDR_CTRL, {shadow_ctrl[31:1], 1'b0});
+        queue_enable(0);
+        xfer_go("register write");
         cfg_wait_idle();
         if (drain)
           wait_beats(2 * first);
         write_changed(f, first, 0);
         block_fill = 0;
-        reg_write(ADDR_CTRL, {shadow_ctrl[31:1], 1'b1});
+        queue_enable(1);
+        xfer_go("register write");
       end
       restarts_done++;
     end else begin
@@ -1048,7 +1230,8 @@
       ready_rearm = 0;
       write_changed(f, first, write_all);
       block_fill = 0;
-      reg_write(ADDR_CTRL, {shadow_ctrl[31:1], 1'b1});
+      queue_enable(1);
+      xfer_go("register write");
       no_accept = 0;
       write_all = 1;
     end
@@ -1067,18 +1250,18 @@
     if (safe_config)
       wait_beats(2 * block - 1);
     if (block == frame_first[f] && !geometry_done[f] && shadow_frame != frame_geometry[f]) begin
-      xfer_add(1, NONSEQ, ADDR_FRAME, 1, WORD, frame_geometry[f]);
+      queue_register(ADDR_FRAME, frame_geometry[f]);
       geometry_done[f] = 1;
     end
     if (block == frame_first[f])
       for (int i = 0; i < 4; i++)
         if (shadow_lambda[i] != frame_lambda[f][i])
-          xfer_add(1, NONSEQ, ADDR_LAMBDA0 + 12'(4 * i), 1, WORD, frame_lambda[f][i]);
+          queue_register(ADDR_LAMBDA0 + 12'(4 * i), frame_lambda[f][i]);
     if (shadow_qp != 32'(qp_mem[block])) begin
       // a decoy first, so that the real value lands while a transfer is in flight
       if (decoy_writes)
-        xfer_add(1, NONSEQ, ADDR_QP, 1, WORD, 32'(~qp_mem[block]));
-      xfer_add(1, NONSEQ, ADDR_QP, 1, WORD, 32'(qp_mem[block]));
+        queue_register(ADDR_QP, 32'(~qp_mem[block]));
+      queue_register(ADDR_QP, 32'(qp_mem[block]));
     end
     if (xfer_count > 0) begin
       xfer_go("configuration at a block boundary");
@@ -1118,7 +1301,8 @@
           g++;
         if (g < frame_count && frame_first[g] <= stop) begin
           if (beat_next > 2 * frame_first[g-1]) begin
-            reg_write(ADDR_FRAME, frame_geometry[g]);
+            queue_register(ADDR_FRAME, frame_geometry[g]);
+            xfer_go("register write");
             cfg_wait_idle();
             geometry_done[g] = 1;
             continue;
@@ -1364,6 +1548,8 @@
     full_rate = LANES == 8;
     blocks_reads = 0;
     decoy_writes = 0;
+    lane_config = 0;
+    lane_enable = 0;
   endtask
 
   // takes effect from the next clock phase
@@ -1698,6 +1884,240 @@
   endtask
 
   // ------------------------------------------------------------------
+  // byte and halfword runs
+
+  // Every size at every alignment, written and read, on every register, on
+  // unmapped words and on aliases with haddr[11:6] set. A written piece
+  // carries the complement of the register on the lanes it leaves out, and
+  // a refused write carries the complement of the register it would alias,
+  // so that any stray lane shows in the reads that follow.
+  task automatic run_lanes();
+    logic [11:0] words [0:17];
+    logic [11:0] addr;
+    logic [11:0] alias_word;
+    logic [31:0] current;
+    logic [31:0] lanes;
+    logic [31:0] data;
+    logic [1:0] trans;
+    words = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
+              12'h028, 12'h03C, 12'h040, 12'h084, 12'h108, 12'h214, 12'h420, 12'h81C};
+    traffic_defaults();
+    wait_status(1, 1, "CORE_READY after reset");
+    cfg_wait_idle();
+
+    for (int w = 0; w < 18; w++) begin
+      alias_word = {6'd0, words[w][5:0]};
+      for (int s = 0; s < 8; s++) begin
+        for (int a = 0; a < 4; a++) begin
+          addr = words[w] | 12'(a);
+          current = shadow_value(alias_word);
+          lanes = lane_bits(addr, 3'(s));
+          trans = draw(2) == 0 ? NONSEQ : SEQ;
+          random_main = xorshift(random_main);
+          if (reg_access_ok(addr, 1, 3'(s)))
+            data = (random_main & lanes) | (~current & ~lanes);
+          else
+            data = ~current;
+          xfer_add(1, trans, addr, 1, 3'(s), data);
+          xfer_add(1, NONSEQ, addr, 0, 3'(s), 32'd0);
+          xfer_go($sformatf("size %0d at %h", s, addr));
+        end
+        queue_register_reads();
+        xfer_go($sformatf("registers after size %0d at %h", s, words[w]));
+      end
+    end
+
+    // no decision, so BLOCKS reads 0 at every size
+    xfer_add(1, NONSEQ, ADDR_BLOCKS, 0, BYTE, 32'd0);
+    xfer_expect_last(32'd0, 32'hFFFF_FFFF);
+    xfer_add(1, NONSEQ, ADDR_BLOCKS + 12'd2, 0, HALFWORD, 32'd0);
+    xfer_expect_last(32'd0, 32'hFFFF_FFFF);
+    xfer_add(1, NONSEQ, ADDR_BLOCKS, 0, WORD, 32'd0);
+    xfer_expect_last(32'd0, 32'hFFFF_FFFF);
+    xfer_go("BLOCKS without traffic");
+    cfg_wait_idle();
+  endtask
+
+  // The restart case three times: its restarts clear and set ENABLE in
+  // consecutive byte, halfword and word writes in the first two passes, and
+  // in the third pass every other restart waits for CFG_BUSY in between.
+  // A partial block goes ahead of every restart, so a toggle that is lost
+  // shifts every later block.
+  task automatic enable_toggles();
+    load_case("restart");
+    traffic_defaults();
+    partial_blocks = 1;
+    lane_enable = 1;
+    for (int pass = 0; pass < 3; pass++) begin
+      if (pass > 0)
+        rewind_case();
+      toggle_mix = pass == 2;
+      run_case();
+      final_status(0);
+    end
+  endtask
+
+  // CTRL writes without lane 0 in mid-traffic: a lost ENABLE or a restart
+  // shows in the decisions, PAR_INJECT in their parity_err bits
+  task automatic enable_upper_set();
+    int target;
+    rewind_case();
+    load_case("sustained");
+    traffic_defaults();
+    full_rate = 0;
+    check_steady_case();
+    restart_frame(0);
+    pixel_stop = 16 * block_count;
+    for (int k = 0; k < 12; k++) begin
+      target = pixel_next + 16 * (2 + draw(12)) + draw(16);
+      if (target > 16 * (block_count - 4))
+        break;
+      while (pixel_next < target)
+        agent_tick();
+      queue_ctrl_upper();
+      xfer_go("CTRL writes without lane 0, ENABLE set");
+    end
+    wait_drained();
+    final_status(0);
+  endtask
+
+  // the same writes with ENABLE clear, while the first pixel is offered
+  task automatic enable_upper_clear();
+    rewind_case();
+    lane_enable = 1;
+    queue_enable(0);
+    xfer_go("ENABLE cleared");
+    cfg_wait_idle();
+    no_accept = 1;
+    pixel_stop = 16 * block_count;
+    for (int k = 0; k < 4; k++) begin
+      queue_ctrl_upper();
+      xfer_go("CTRL writes without lane 0, ENABLE clear");
+      cfg_wait_idle();
+    end
+    repeat (100) @(posedge clk_core);
+    if (pixel_next != 0)
+      fail($sformatf("%0d pixels taken after CTRL writes without lane 0, ENABLE clear", pixel_next));
+    no_accept = 0;
+    restart_frame(0);
+    wait_drained();
+    final_status(0);
+  endtask
+
+  task automatic run_enable_lanes();
+    enable_toggles();
+    enable_upper_set();
+    enable_upper_clear();
+  endtask
+
+  // Every register at every legal size and lane: CFG_BUSY reads 1 in the
+  // next transfer, also where the write changes no value. Every other write
+  // drives the register's own value on the lanes it writes.
+  task automatic cfg_busy_sizes();
+    logic [3:0] masks [0:6];
+    logic [11:0] addr;
+    logic [31:0] current;
+    logic [31:0] lanes;
+    logic [31:0] data;
+    masks = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100, 4'b1111};
+    for (int r = 0; r < 7; r++) begin
+      addr = r < 3 ? 12'(4 * r) : ADDR_LAMBDA0 + 12'(4 * (r - 3));
+      for (int p = 0; p < 7; p++) begin
+        cfg_wait_idle();
+        current = shadow_value(addr);
+        lanes = lane_word(masks[p]);
+        random_main = xorshift(random_main);
+        if ((r + p) % 2 == 0 || addr == ADDR_CTRL)
+          data = ((current | (random_main & ~reg_bits(addr))) & lanes) | (~current & ~lanes);
+        else
+          data = (random_main & lanes) | (~current & ~lanes);
+        xfer_add(1, NONSEQ, addr + 12'(piece_offset(masks[p])), 1, piece_size(masks[p]), data);
+        xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+        xfer_expect_last(32'd1, 32'hFFFF_FFF1);
+        xfer_add(1, NONSEQ, addr, 0, WORD, 32'd0);
+        xfer_go($sformatf("CFG_BUSY after a write of size %0d to lanes %b of %h", piece_size(masks[p]),
+                          masks[p], addr));
+      end
+    end
+  endtask
+
+  // Refused transfers leave CFG_BUSY low. A byte write taken in the second
+  // cycle of an ERROR response counts as any other write.
+  task automatic cfg_busy_refused();
+    logic [11:0] addr;
+    logic [31:0] current;
+    logic [31:0] lanes;
+    logic [31:0] data;
+    int offset;
+    for (int k = 0; k < 12; k++) begin
+      cfg_wait_idle();
+      queue_error();
+      xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+      xfer_expect_last(32'd0, 32'hFFFF_FFF1);
+      xfer_go("CFG_BUSY after a refused transfer");
+    end
+    for (int k = 0; k < 12; k++) begin
+      addr = k % 7 < 3 ? 12'(4 * (k % 7)) : ADDR_LAMBDA0 + 12'(4 * (k % 7 - 3));
+      offset = draw(4);
+      cfg_wait_idle();
+      current = shadow_value(addr);
+      lanes = 32'h0000_00FF << (8 * offset);
+      random_main = xorshift(random_main);
+      data = (random_main & lanes) | (~current & ~lanes);
+
+      // ENABLE and PAR_INJECT stay clear
+      if (addr == ADDR_CTRL && offset == 0)
+        data[1:0] = 2'b00;
+      queue_error();
+      xfer_add(1, NONSEQ, addr + 12'(offset), 1, BYTE, data);
+      xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
+      xfer_expect_last(32'd1, 32'hFFFF_FFF1);
+      xfer_add(1, NONSEQ, addr, 0, WORD, 32'd0);
+      xfer_go("byte write in the second ERROR cycle");
+    end
+    cfg_wait_idle();
+  endtask
+
+  // Register checks with the core idle, then cases configured in byte and
+  // halfword pieces. FRAME starts with every listed bit set, so each byte of
+  // LINE_BLOCKS changes on the way to the first frame of frame_change, and
+  // that case's frames show the width the core runs. In the slow pass of
+  // qp_change the pieces land while a transfer is under way, and a block
+  // searched after CFG_BUSY has fallen must use the newest image.
+  task automatic run_cfg_lanes();
+    load_case("frame_change");
+    traffic_defaults();
+    wait_status(1, 1, "CORE_READY after reset");
+    cfg_wait_idle();
+    cfg_busy_sizes();
+    cfg_busy_refused();
+    reg_write(ADDR_FRAME, 32'h07FF_01FF);
+    cfg_wait_idle();
+
+    lane_config = 1;
+    writeback_lag = 60;
+    run_case();
+    check_latency("frame_change written in pieces");
+    final_status(parity_seen);
+
+    rewind_case();
+    load_case("qp_change");
+    traffic_defaults();
+    lane_config = 1;
+    run_case();
+    final_status(parity_seen);
+
+    rewind_case();
+    set_core_period(SLOW_CORE_NS);
+    $display("clk_core period %.1f ns, with a decoy QP written before every QP", SLOW_CORE_NS);
+    safe_config = 1;
+    decoy_writes = 1;
+    run_case();
+    final_status(parity_seen);
+    set_core_period(nominal_period_ns);
+  endtask
+
+  // ------------------------------------------------------------------
   // reset runs
 
   // cases for the reset runs keep one configuration throughout
@@ -1920,7 +2340,7 @@
   // main
 
   task automatic initial_reset();
-    core_assert_time = 0.0;
+    core_assert_time = $realtime;
     core_hold_edges = 20;
     core_hold_active = 1;
     fabric_hold_edges = 3;
@@ -1934,29 +2354,81 @@
     repeat (2) @(posedge hclk);
   endtask
 
-  // clk_core from +period_ns, hclk at 2.5 ns with its own phase
+  // clk_core from +period_ns, hclk at 2.5 ns with its own phase. Both stop
+  // low at the end of a cycle when clocks_on falls, and start again with
+  // the phases of time zero.
   bit clocks_on = 0;
 
   initial begin : core_clock
-    wait (clocks_on);
     forever begin
-      #(core_low_ns) clk_core = 1'b1;
-      #(core_high_ns) clk_core = 1'b0;
+      wait (clocks_on);
+      while (clocks_on) begin
+        #(core_low_ns) clk_core = 1'b1;
+        #(core_high_ns) clk_core = 1'b0;
+      end
     end
   end
 
   initial begin : fabric_clock
-    wait (clocks_on);
-    #(HCLK_PHASE_NS);
     forever begin
-      hclk = 1'b1;
-      #(HCLK_HALF_NS) hclk = 1'b0;
-      #(HCLK_HALF_NS);
+      wait (clocks_on);
+      #(HCLK_PHASE_NS);
+      while (clocks_on) begin
+        hclk = 1'b1;
+        #(HCLK_HALF_NS) hclk = 1'b0;
+        #(HCLK_HALF_NS);
+      end
     end
   end
 
-  initial begin : main
-    // defined start for every bench variable
+  // runs of a +test list, such as +test=regs,lanes
+  task automatic read_run_names(input string list);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        run_names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endtask
+
+  // Both resets for their minimum lengths, the fabric reset also for 4 hclk
+  // cycles after the core reset has acted. They stay low while the clocks
+  // stop, so that the next run meets the clock phases of a run of its own,
+  // and that run's initial reset releases them.
+  task automatic reset_between_runs();
+    wait (!core_hold_active && !fabric_hold_active);
+    @(posedge clk_core);
+    #(HOLD_NS);
+    rst_core_n = 1'b0;
+    hresetn = 1'b0;
+    source_hold = 1;
+    writeback_hold = 1;
+    pix_valid = 1'b0;
+    rec_valid = 1'b0;
+    repeat (CORE_RESET_EDGES) @(posedge clk_core);
+    repeat (FABRIC_RESET_EDGES) @(posedge hclk);
+
+    // each clock ends its cycle within this time
+    clocks_on = 0;
+    #(core_low_ns + core_high_ns + 2.0 * HCLK_HALF_NS + HOLD_NS);
+  endtask
+
+  // the end of a run that another run follows
+  task automatic close_run();
+    $display("%0d decision beats checked", beats_checked);
+    if (errors != 0) begin
+      $display("%0d errors in run %s", errors, test_name);
+      failed_runs = {failed_runs, " ", test_name};
+    end
+  endtask
+
+  // The start of every run: ports, bench state and random streams as at
+  // time zero. Case tables and queued transfers are not cleared, since a
+  // run fills them before it reads them; only the pixel data held while
+  // pix_valid is low may come from the run before.
+  task automatic start_state();
     rst_core_n = 1'b0;
     hresetn = 1'b0;
     clk_core = 1'b0;
@@ -2021,23 +2493,23 @@
     fabric_reset_edges = 0;
     xfer_count = 0;
     master_state = MASTER_IDLE;
+    master_issued = 0;
+    master_done = 0;
+    master_current = 0;
+    master_waits = 0;
+    master_busy = 0;
     master_start_time = 0;
     restarts_done = 0;
+    enable_pattern = 0;
     write_all = 1;
     held_blocks = 0;
     release_cycle = 0;
+    case_name = "";
     frame_count = 0;
     block_count = 0;
     shadow_reset();
     traffic_defaults();
-
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed))
-      seed = 1;
-    if (!$value$plusargs("period_ns=%f", core_period_ns))
-      core_period_ns = 0.7407;
-    nominal_period_ns = core_period_ns;
+    set_core_period(nominal_period_ns);
     random_main = 32'h9E37_79B9 ^ 32'(seed);
     random_pixel = 32'h85EB_CA6B ^ (32'(seed) << 8);
     random_decision = 32'hC2B2_AE35 ^ (32'(seed) << 16);
@@ -2048,31 +2520,51 @@
       random_decision = xorshift(random_decision);
       random_writeback = xorshift(random_writeback);
     end
+  endtask
 
-    core_high_ns = real'(int'(core_period_ns * 500.0)) / 1000.0;
-    core_low_ns = core_period_ns - core_high_ns;
-    $display("run %s, seed %0d, clk_core period %.4f ns", test_name, seed, core_period_ns);
-    clocks_on = 1;
-
-    initial_reset();
-
-    case (test_name)
-      "workload": run_workload();
-      "long_line": run_long_line();
-      "frame_change": run_plain("frame_change", 60);
-      "stalls": run_stalls();
-      "qp_change": run_qp_change();
-      "parity": run_parity();
-      "restart": run_restart();
-      "regs": run_regs();
-      "reset_core": run_reset_core();
-      "reset_fabric": run_reset_fabric();
-      "reset_both": run_reset_both();
-      "deadline": run_deadline();
-      default: fatal($sformatf("unknown test %s", test_name));
-    endcase
-
-    repeat (20) @(posedge clk_core);
+  initial begin : main
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("period_ns=%f", nominal_period_ns))
+      nominal_period_ns = 0.7407;
+    read_run_names(test_list);
+    failed_runs = "";
+
+    for (int r = 0; r < run_names.size(); r++) begin
+      test_name = run_names[r];
+      start_state();
+      $display("run %s, seed %0d, clk_core period %.4f ns", test_name, seed, core_period_ns);
+      clocks_on = 1;
+
+      initial_reset();
+
+      case (test_name)
+        "workload": run_workload();
+        "long_line": run_long_line();
+        "frame_change": run_plain("frame_change", 60);
+        "stalls": run_stalls();
+        "qp_change": run_qp_change();
+        "parity": run_parity();
+        "restart": run_restart();
+        "regs": run_regs();
+        "reset_core": run_reset_core();
+        "reset_fabric": run_reset_fabric();
+        "reset_both": run_reset_both();
+        "deadline": run_deadline();
+        "lanes": run_lanes();
+        "enable_lanes": run_enable_lanes();
+        "cfg_lanes": run_cfg_lanes();
+        default: fatal($sformatf("unknown test %s", test_name));
+      endcase
+
+      repeat (20) @(posedge clk_core);
+      if (r < run_names.size() - 1) begin
+        reset_between_runs();
+        close_run();
+      end
+    end
     finish_run();
   end
 
