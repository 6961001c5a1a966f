--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -38,6 +38,14 @@
   localparam logic [3:0] QP = 4'd2;
   localparam logic [3:0] STATUS = 4'd8;
   localparam logic [3:0] BLOCKS = 4'd9;
+  localparam logic [3:0] ID = 4'd10;
+
+  // identification: block code, base layout's release, metal revision
+  // In the layout each bit of ID_METAL comes from its own tie cell, so that a
+  // later metal revision changes it by moving tie straps alone.
+  localparam logic [15:0] ID_BLOCK = 16'h4250;
+  localparam logic [7:0] ID_RELEASE = 8'h15;
+  localparam logic [7:0] ID_METAL = 8'h01;
 
   logic take;
   logic [3:0] address_index;
@@ -90,7 +98,7 @@
         mapped = 1'b1;
         writable = 1'b1;
       end
-      STATUS, BLOCKS: begin
+      STATUS, BLOCKS, ID: begin
         mapped = 1'b1;
       end
       default: begin
@@ -309,6 +317,9 @@
         BLOCKS: begin
           read_word[15:0] = block_count;
         end
+        ID: begin
+          read_word = {ID_BLOCK, ID_RELEASE, ID_METAL};
+        end
         default: begin
           read_word = lambda[phase_index[1:0]];
         end
