--- a/rtl/omb_ahb_slave.sv
+++ b/rtl/omb_ahb_slave.sv
@@ -33,7 +33,8 @@
   input  logic [31:0] snap_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4f4d_4201;
+  // [7:0] is the revision: 0x02 from release 2.1 (the metal-only ECO 2)
+  localparam logic [31:0] ID_VALUE = 32'h4f4d_4202;
 
   // register word addresses
   localparam logic [9:0] REG_ID = 10'd0;
@@ -204,6 +205,25 @@
     end
   end
 
+  // sticky unmapped access status, from release 2.1: set by every transfer taken at a word address above
+  // CORE_STATUS, read or write, and cleared by writing 1 to STATUS [2]. A set beats a clear in the same cycle,
+  // since the set comes from the later access. Like write_q it resets from the pin itself, so that a transfer
+  // taken on the first edge after hresetn ends is not lost.
+  logic unmapped_seen;
+  logic unmapped_seen_next;
+  logic unmapped_take;
+
+  assign unmapped_take = take && (haddr[11:2] > REG_CORE_STATUS);
+  assign unmapped_seen_next = unmapped_take || (unmapped_seen && !(write_status && hwdata[2]));
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      unmapped_seen <= 1'b0;
+    end else begin
+      unmapped_seen <= unmapped_seen_next;
+    end
+  end
+
   // status snapshot
   logic snap_waiting;
   logic snap_arrived;
@@ -246,7 +266,7 @@
       REG_THRESHOLD: read_value = 32'(staging_next.threshold);
       REG_RATIO: read_value = 32'(staging_next.ratio);
       REG_COMMIT: read_value = 32'(progress_next);
-      REG_STATUS: read_value = {30'b0, progress_next, core_reset_seen_next};
+      REG_STATUS: read_value = {29'b0, unmapped_seen_next, progress_next, core_reset_seen_next};
       REG_CORE_STATUS: read_value = core_status_next;
       default: read_value = '0;
     endcase
