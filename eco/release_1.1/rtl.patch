--- a/rtl/omb_control.sv
+++ b/rtl/omb_control.sv
@@ -58,6 +58,7 @@
   logic any_pending;
   logic split;
   logic refusal;
+  logic refusal_full;
   logic [BLOCK_W-1:0] free_blocks;
   logic tree_init;
   logic alloc_done;
@@ -69,6 +70,7 @@
   logic [23:0] hits_dropped;
   logic [7:0] splits;
   logic [7:0] refusals;
+  logic [7:0] full_refusals;
 
   omb_tile_ctrl u_tile_ctrl (
     .clk(clk),
@@ -90,6 +92,7 @@
     .any_pending(any_pending),
     .split(split),
     .refusal(refusal),
+    .refusal_full(refusal_full),
     .free_blocks(free_blocks),
     .tree_init(tree_init),
     .tree_done(alloc_done),
@@ -101,6 +104,7 @@
     .hits_dropped(hits_dropped),
     .splits(splits),
     .refusals(refusals),
+    .full_refusals(full_refusals),
     .status(status)
   );
 
@@ -283,6 +287,7 @@
     .done(alloc_done),
     .split(split),
     .refusal(refusal),
+    .refusal_full(refusal_full),
     .busy(alloc_busy),
     .ptr_valid(alloc_ptr_valid),
     .ptr_mask(alloc_ptr_mask),
@@ -325,7 +330,8 @@
     .points_dropped(points_dropped),
     .hits_dropped(hits_dropped),
     .splits(splits),
-    .refusals(refusals)
+    .refusals(refusals),
+    .full_refusals(full_refusals)
   );
 
 endmodule
--- a/rtl/omb_export.sv
+++ b/rtl/omb_export.sv
@@ -34,6 +34,7 @@
   input  logic [23:0] hits_dropped,
   input  logic [7:0] splits,
   input  logic [7:0] refusals,
+  input  logic [7:0] full_refusals,
 
   // export stream
   output logic ex_valid,
@@ -88,6 +89,7 @@
 
     trailer = '0;
     trailer[127:124] = BEAT_TRAILER;
+    trailer[119:112] = full_refusals;
     trailer[111:96] = records_q;
     trailer[95:64] = points_accepted;
     trailer[63:40] = points_dropped;
--- a/rtl/omb_split_alloc.sv
+++ b/rtl/omb_split_alloc.sv
@@ -18,6 +18,7 @@
   output logic done,
   output logic split,
   output logic refusal,
+  output logic refusal_full,
   output logic busy,
 
   // pointer writes
@@ -115,11 +116,13 @@
       done <= 1'b0;
       split <= 1'b0;
       refusal <= 1'b0;
+      refusal_full <= 1'b0;
     end else begin
       ptr_valid <= 1'b0;
       done <= 1'b0;
       split <= 1'b0;
       refusal <= 1'b0;
+      refusal_full <= 1'b0;
 
       // advance each bank through its two zero writes
       for (int bank = 0; bank < MOM_BANKS; bank++) begin
@@ -161,6 +164,7 @@
           // keep the leaf
           end else if (commit_valid) begin
             refusal <= 1'b1;
+            refusal_full <= commit_split;
             ptr_valid <= 1'b1;
             ptr_mask <= PTR_BANKS'(1) << commit_node[2:0];
             ptr_row <= commit_node[NODE_W-1:3];
--- a/rtl/omb_tile_ctrl.sv
+++ b/rtl/omb_tile_ctrl.sv
@@ -28,6 +28,7 @@
   input  logic any_pending,
   input  logic split,
   input  logic refusal,
+  input  logic refusal_full,
   input  logic [BLOCK_W-1:0] free_blocks,
   output logic tree_init,
   input  logic tree_done,
@@ -41,6 +42,7 @@
   output logic [23:0] hits_dropped,
   output logic [7:0] splits,
   output logic [7:0] refusals,
+  output logic [7:0] full_refusals,
 
   output logic [31:0] status
 );
@@ -195,6 +197,7 @@
       hits_dropped <= '0;
       splits <= '0;
       refusals <= '0;
+      full_refusals <= '0;
     end else begin
       points_accepted <= points_accepted + 32'(accepted_q);
       if (dropped_q && !(&points_dropped)) begin
@@ -205,6 +208,9 @@
       if (refusal && !(&refusals)) begin
         refusals <= refusals + 8'd1;
       end
+      if (refusal_full && !(&full_refusals)) begin
+        full_refusals <= full_refusals + 8'd1;
+      end
     end
   end
 
