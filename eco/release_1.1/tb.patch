--- a/tb/README.rst
+++ b/tb/README.rst
@@ -49,11 +49,11 @@ runs, so that ``reset_sets`` and ``reset_hold`` run with two seeds:
 .. code-block:: text
 
    +test=workload
-   +test=directed +cases=back_to_back,depth_limit,planar,single_octant,split_cascade,tile_bounds,wide_spread,zero_spread
+   +test=directed +cases=back_to_back,depth_limit,planar,reset_refusals,single_octant,split_cascade,tile_bounds,tile_end_analysis,wide_spread,zero_spread
    +test=random +seed=1
    +test=random +seed=2
    +test=bank_rates,lane_ports
-   +test=saturation
+   +test=saturation,directed +cases=full_refusal_limit
    +test=crossings
    +test=resets,reset_sets,reset_hold +seed=1
    +test=handshake +seed=1
@@ -100,7 +100,18 @@ Runs
        bit 50 fails at once, because its files are older than the design. The
        case ``wide_spread`` has eight analyses whose scatter matrices set
        every leading bit from 30 to 37, so the normalization shift and the
-       eigenvalues of large clouds are compared exactly.
+       eigenvalues of large clouds are compared exactly. After a beat whose
+       bits 63 to 61 read 010 the bench polls CORE_STATUS until it shows an
+       analysis busy and then sends the next beat. ``tile_end_analysis``
+       sends its last beat that way, during the analysis of a leaf that asks
+       for a split with no block free, so the trailer must not count it
+       among the refusals for want of a block. After a beat whose bits read
+       001 the bench waits for quiescence and resets the core, and the
+       reference beats move on to the next tile. ``reset_refusals`` resets
+       the core in a tile that has counted refusals of both kinds, and the
+       next tile must count from zero. ``full_refusal_limit`` (in the
+       saturation run) refuses 256 splits for want of a block, so both
+       refusal counts must stop at 255.
    * - ``test=random +seed=N``
      - Six tiles of 600 to 1,200 random beats with random configuration sets,
        gaps on pt_valid, random ex_ready with long stalls, and random scan_in
@@ -143,8 +154,9 @@ Runs
        The next tile must start from zero.
    * - ``test=crossings``
      - DR-4: 64 level-2 crossings at once, then 128 level-3 crossings until
-       the free list is empty (127 splits and 73 refusals), and a burst of
-       64 crossings that ends with the tile, which must leave nodes pending.
+       the free list is empty (127 splits and 73 refusals, all 73 for want
+       of a block), and a burst of 64 crossings that ends with the tile,
+       which must leave nodes pending.
        CORE_STATUS must have shown analysis busy and a node pending. DR-5:
        eight back-to-back tiles whose crossing comes 0 to 7 beats before the
        last beat. Search order: levels 1 and 2 are grown one node at a time,
@@ -346,7 +358,15 @@ tile's trailer arrives it quantizes the tile's beats and checks the packet.
      - Records, points accepted and points dropped as the bench counts them.
        Splits equal the internal nodes. Refusals equal the analyzed leaves,
        saturating at 255. Saturation drops equal the accepted points less
-       the counts, and are 0 without a saturated node.
+       the counts, and are 0 without a saturated node. Bits [123:120] are 0.
+       Refusals for want of a block (bits [119:112]) are 0 when the tile
+       ends with a block free, and then at most one analyzed leaf may meet
+       the split rule. With all 127 blocks taken they equal the analyzed
+       leaves shallower than depth 8 that meet the split rule, saturating at
+       255.
+       One fewer is also accepted unless the bench saw the core quiescent
+       after the beat before the last, because the tile end may have caught
+       the last analysis, whose split is then skipped and not counted.
    * - Moments
      - Each node's sums lie in its cube. For every node, its moments plus
        those of all nodes below it equal the sums of the points of its cube
@@ -487,3 +507,5 @@ What is not checked
   took each set.
 * In the both-resets runs STATUS [0] is read and cleared but not judged,
   because it depends on the release order.
+* That a core reset clears the count of refusals for want of a block is not
+  seen at the ports, because the next tile start clears it too.
--- a/tb/omb_tb_pkg.sv
+++ b/tb/omb_tb_pkg.sv
@@ -20,9 +20,14 @@ package omb_tb_pkg;
   localparam int FLAG_POINT = 48;
   localparam int FLAG_LAST = 49;
   localparam int FLAG_FIRST = 50;
-  // Bench-only mark in a directed case beat, in a flag bit that the design ignores. The bench sends the next beat
-  // without waiting for the quiescent status.
+  // Bench-only marks in a directed case beat, in flag bits that the design ignores. After a beat with FLAG_STREAM the
+  // bench sends the next beat without waiting for the quiescent status. After one with FLAG_OVERLAP it sends the
+  // next beat once CORE_STATUS shows an analysis busy, and after one with FLAG_RESET it waits for the quiescent
+  // status and resets the core. The last two count only with the other mark bits clear, because older cases set
+  // bits 61 to 63 together, and those beats are streamed.
   localparam int FLAG_STREAM = 63;
+  localparam int FLAG_OVERLAP = 62;
+  localparam int FLAG_RESET = 61;
 
   // moment fields in a record
   localparam int M_COUNT = 0;
@@ -84,6 +89,14 @@ package omb_tb_pkg;
     return beat;
   endfunction
 
+  function automatic bit overlaps(logic [63:0] beat);
+    return beat[FLAG_STREAM:FLAG_RESET] == 3'b010;
+  endfunction
+
+  function automatic bit resets(logic [63:0] beat);
+    return beat[FLAG_STREAM:FLAG_RESET] == 3'b001;
+  endfunction
+
   function automatic logic [63:0] last_beat();
     logic [63:0] beat = '0;
     beat[FLAG_LAST] = 1'b1;
@@ -141,6 +154,7 @@ package omb_tb_pkg;
     int records;
     int splits;
     int refusals;
+    int full_refusals;
     int sat_drops;
     int pending;
     int saturated;
@@ -161,6 +175,7 @@ package omb_tb_pkg;
       records = 0;
       splits = 0;
       refusals = 0;
+      full_refusals = 0;
       sat_drops = 0;
       pending = 0;
       saturated = 0;
@@ -347,6 +362,11 @@ package omb_tb_pkg;
     int last_node;
     int internals;
     int analyzed_leaves;
+    int asked_leaves;
+    int late_analysis;
+    int full_low;
+    int full_high;
+    string caught;
     int chosen;
     int expect_accepted [$];
     int expect_dropped [$];
@@ -385,7 +405,7 @@ package omb_tb_pkg;
       return;
     end
     trailer = tile.packet[beats-1];
-    if (trailer[127:124] != BEAT_TRAILER || trailer[123:112] != 0)
+    if (trailer[127:124] != BEAT_TRAILER || trailer[123:120] != 0)
       fail($sformatf("%s: bad trailer %032h", where, trailer));
     nodes = (beats - 1) / 4;
     for (int node = 0; node < NODES; node++) begin
@@ -438,6 +458,7 @@ package omb_tb_pkg;
     last_node = -1;
     internals = 0;
     analyzed_leaves = 0;
+    asked_leaves = 0;
     count_total = 0;
     any_saturated = 0;
     tile.pending = 0;
@@ -554,6 +575,9 @@ package omb_tb_pkg;
           fail($sformatf("%s: leaf %0d has child block %0d", where, node, r.child));
         if (r.analyzed)
           analyzed_leaves++;
+        if (r.analyzed && r.depth < MAX_DEPTH && r.lambda_max > 0
+            && longint'(r.lambda_min) * 256 >= longint'(cfg.ratio) * longint'(r.lambda_max))
+          asked_leaves++;
       end
     end
 
@@ -734,6 +758,31 @@ package omb_tb_pkg;
     if (tile.refusals != (analyzed_leaves > 255 ? 255 : analyzed_leaves))
       fail($sformatf("%s: trailer says %0d refusals, %0d analyzed leaves exported", where, tile.refusals,
                      analyzed_leaves));
+
+    // Blocks are freed only at tree reset, so no split is refused for want of a block before the last split. An
+    // analyzed leaf that meets the split rule was refused for want of one, unless its analysis was still running
+    // when the last beat was taken. That can be so for the last analysis alone, and only if the bench did not see
+    // the core quiescent after the beat before the last.
+    tile.full_refusals = int'(trailer[119:112]);
+    late_analysis = tile.barrier_beat.size() > 0 && tile.barrier_beat[$] == tile.beats.size() - 1 ? 0 : 1;
+    if (internals < 127) begin
+      if (tile.full_refusals != 0)
+        fail($sformatf("%s: trailer says %0d splits refused for want of a block, with %0d blocks free", where,
+                       tile.full_refusals, 127 - internals));
+      if (asked_leaves > late_analysis)
+        fail($sformatf("%s: %0d analyzed leaves meet the split rule, with %0d blocks free", where, asked_leaves,
+                       127 - internals));
+    end else begin
+      full_high = asked_leaves > 255 ? 255 : asked_leaves;
+      full_low = asked_leaves - late_analysis > 255 ? 255 : asked_leaves - late_analysis;
+      caught = "";
+      if (late_analysis)
+        caught = ", and the tile end may have caught the last";
+      if (tile.full_refusals < full_low || tile.full_refusals > full_high)
+        fail($sformatf("%s: trailer counts %0d refused for want of a block, %0d analyzed leaves meet the split rule%s",
+                       where, tile.full_refusals, asked_leaves, caught));
+    end
+
     node_sum = longint'(expect_accepted[chosen]) - count_total;
     if (longint'(tile.sat_drops) != (node_sum > 64'hffffff ? 64'hffffff : node_sum))
       fail($sformatf("%s: %0d points accepted, counts add to %0d, trailer says %0d saturation drops", where,
@@ -741,11 +790,12 @@ package omb_tb_pkg;
     if (!any_saturated && tile.sat_drops != 0)
       fail($sformatf("%s: %0d saturation drops without a saturated node", where, tile.sat_drops));
 
-    $display("%s%s", $sformatf("tile %0d (%s): %0d records, %0d accepted, %0d dropped, %0d splits, %0d refusals, ",
-                               tiles_checked - 1, tile.label, nodes, tile.accepted, tile.dropped, tile.splits,
-                               tile.refusals),
-             $sformatf("%0d pending, %0d saturation drops, %0d exact and %0d bounded cubes, set %0d", tile.pending,
-                       tile.sat_drops, tile.exact_cubes, tile.bounded_cubes, chosen));
+    $display("%s%s%s", $sformatf("tile %0d (%s): %0d records, %0d accepted, %0d dropped, %0d splits, %0d refusals, ",
+                                 tiles_checked - 1, tile.label, nodes, tile.accepted, tile.dropped, tile.splits,
+                                 tile.refusals),
+             $sformatf("%0d of them for want of a block, %0d pending, %0d saturation drops, ", tile.full_refusals,
+                       tile.pending, tile.sat_drops),
+             $sformatf("%0d exact and %0d bounded cubes, set %0d", tile.exact_cubes, tile.bounded_cubes, chosen));
   endfunction
 
 endpackage
--- a/tb/worsted_omb_tb.sv
+++ b/tb/worsted_omb_tb.sv
@@ -587,6 +587,22 @@ module worsted_omb_tb;
     end
   endfunction
 
+  // An analysis takes over 500 cycles from the snapshot that shows it busy, so the next beat is taken while it runs.
+  task automatic wait_analysis(string what, longint limit = 20000);
+    logic [31:0] status;
+    longint start = core_cycle;
+    forever begin
+      ahb_read(REG_CORE_STATUS, status);
+      status_seen |= status;
+      if (status[3])
+        break;
+      if (core_cycle - start > limit) begin
+        fail($sformatf("%s: no analysis busy after %0d cycles, status %08h", what, limit, status));
+        finish_bench();
+      end
+    end
+  endtask
+
   task automatic expect_free_blocks(int expected, string what);
     logic [31:0] status;
     wait_quiescent(what, status);
@@ -870,6 +886,16 @@ module worsted_omb_tb;
     return 1;
   endfunction
 
+  // The reference beats taken for the dropped tile belong to the next one.
+  task automatic reset_in_case(string what);
+    logic [127:0] expected [$] = open_tile.expected;
+    string label = open_tile.label;
+    core_reset(MIN_RESET_NS);
+    open_tile.expected = expected;
+    open_tile.label = {label, " after a core reset"};
+    expect_sticky(1, what);
+  endtask
+
   task automatic run_case(string name);
     string stem = {"tests/cases/", name};
     config_t cfg;
@@ -912,7 +938,7 @@ module worsted_omb_tb;
                          name, index));
           return;
         end
-        between = next_between(between, case_in[index]);
+        between = next_between(between, case_in[index]) || resets(case_in[index]);
       end
     end
 
@@ -935,6 +961,13 @@ module worsted_omb_tb;
         wait_exported($sformatf("case %s beat %0d", name, index));
       end else if (case_in[index][FLAG_STREAM] && index < beats) begin
         continue;
+      end else if (overlaps(case_in[index]) && index < beats) begin
+        wait_sent($sformatf("case %s beat %0d", name, index));
+        wait_analysis($sformatf("case %s beat %0d", name, index));
+      end else if (resets(case_in[index]) && index < beats) begin
+        wait_sent($sformatf("case %s beat %0d", name, index));
+        wait_quiescent($sformatf("case %s beat %0d", name, index), status);
+        reset_in_case($sformatf("case %s beat %0d", name, index));
       end else begin
         wait_sent($sformatf("case %s beat %0d", name, index));
         if (index == beats) begin
@@ -1540,9 +1573,9 @@ module worsted_omb_tb;
     if (status_seen[4:3] != 2'b11)
       fail("the status word never showed an analysis busy and a node pending during the bursts");
     end_tile("crossing burst tile");
-    if (tile.splits != 127 || tile.refusals != 73 || tile.pending != 0)
-      fail($sformatf("burst tile: %0d splits, %0d refusals, %0d pending, expected 127, 73, 0", tile.splits,
-                     tile.refusals, tile.pending));
+    if (tile.splits != 127 || tile.refusals != 73 || tile.full_refusals != 73 || tile.pending != 0)
+      fail($sformatf("burst tile: %0d splits, %0d refusals, %0d without a block, %0d pending, expected 127, 73, 73, 0",
+                     tile.splits, tile.refusals, tile.full_refusals, tile.pending));
 
     // 64 crossings that end with the tile
     tile = open_tile;
