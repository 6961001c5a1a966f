--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -1,6 +1,7 @@
-// AHB-Lite register file on hclk. Mapped word transfers end with OKAY and no
-// wait state, and everything else gets the two-cycle ERROR response. A write
-// completes into the register file at once, and cfg_cdc then carries the
+// AHB-Lite register file on hclk. Mapped byte, halfword and word transfers
+// aligned to their size end with OKAY and no wait state, and everything else
+// gets the two-cycle ERROR response. A write completes into the register file
+// at once, in the byte lanes that it writes, and cfg_cdc then carries the
 // newest whole configuration to clk_core, while status comes back through
 // synchronizers and the Gray-coded block count.
 module ahb_regs
@@ -41,7 +42,10 @@
   logic [3:0] address_index;
   logic mapped;
   logic writable;
+  logic aligned;
   logic legal;
+  logic [3:0] lanes;
+  logic [3:0] phase_lanes;
   logic write_phase;
   logic read_phase;
   logic error_first;
@@ -93,7 +97,29 @@
     endcase
   end
 
-  assign legal = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00 && ahb_haddr[11:6] == 6'd0 && mapped && (writable || !ahb_hwrite);
+  // byte lanes, little-endian
+  always_comb begin
+    aligned = 1'b0;
+    lanes = 4'b0000;
+    case (ahb_hsize)
+      3'b000: begin
+        aligned = 1'b1;
+        lanes = 4'b0001 << ahb_haddr[1:0];
+      end
+      3'b001: begin
+        aligned = !ahb_haddr[0];
+        lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
+      end
+      3'b010: begin
+        aligned = ahb_haddr[1:0] == 2'b00;
+        lanes = 4'b1111;
+      end
+      default: begin
+      end
+    endcase
+  end
+
+  assign legal = aligned && ahb_haddr[11:6] == 6'd0 && mapped && (writable || !ahb_hwrite);
 
   // data phase
   always_ff @(posedge hclk) begin
@@ -113,6 +139,7 @@
   always_ff @(posedge hclk) begin
     if (take) begin
       phase_index <= address_index;
+      phase_lanes <= lanes;
     end
   end
 
@@ -131,18 +158,36 @@
     end else if (write_phase) begin
       case (phase_index)
         CTRL: begin
-          enable <= ahb_hwdata[0];
-          par_inject <= ahb_hwdata[1];
+          if (phase_lanes[0]) begin
+            enable <= ahb_hwdata[0];
+            par_inject <= ahb_hwdata[1];
+          end
         end
         FRAME: begin
-          line_blocks <= ahb_hwdata[8:0];
-          frame_rows <= ahb_hwdata[26:16];
+          if (phase_lanes[0]) begin
+            line_blocks[7:0] <= ahb_hwdata[7:0];
+          end
+          if (phase_lanes[1]) begin
+            line_blocks[8] <= ahb_hwdata[8];
+          end
+          if (phase_lanes[2]) begin
+            frame_rows[7:0] <= ahb_hwdata[23:16];
+          end
+          if (phase_lanes[3]) begin
+            frame_rows[10:8] <= ahb_hwdata[26:24];
+          end
         end
         QP: begin
-          qp <= ahb_hwdata[3:0];
+          if (phase_lanes[0]) begin
+            qp <= ahb_hwdata[3:0];
+          end
         end
         default: begin
-          lambda[phase_index[1:0]] <= ahb_hwdata;
+          for (int lane = 0; lane < 4; lane++) begin
+            if (phase_lanes[lane]) begin
+              lambda[phase_index[1:0]][8*lane +: 8] <= ahb_hwdata[8*lane +: 8];
+            end
+          end
         end
       endcase
     end
@@ -152,7 +197,7 @@
   // Once ENABLE has been written 0, the image keeps it at 0 until one load
   // has taken that 0, so a clear and a set that merge in the register file
   // still reach the core as two transfers and restart the frame.
-  assign enable_clear = write_phase && phase_index == CTRL && !ahb_hwdata[0];
+  assign enable_clear = write_phase && phase_index == CTRL && phase_lanes[0] && !ahb_hwdata[0];
 
   always_comb begin
     fabric_cfg.enable = enable && !enable_hold;
