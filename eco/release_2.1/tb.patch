--- a/tb/README.rst
+++ b/tb/README.rst
@@ -46,8 +46,9 @@
 
 The sign-off flow takes at most twelve runs, so a run can chain several tests.
 The default list chains ``bank_pair``, ``analysis_guard``, ``tile_start``,
-``reset_discard``, ``reset_sets``, ``reset_hold`` and ``lane_ports`` onto other
-runs, so that ``reset_sets`` and ``reset_hold`` run with two seeds:
+``reset_discard``, ``reset_sets``, ``reset_hold``, ``lane_ports``, ``unmapped``
+and ``unmapped_resets`` onto other runs, so that ``reset_sets`` and
+``reset_hold`` run with two seeds:
 
 .. code-block:: text
 
@@ -58,7 +59,7 @@
    +test=bank_rates,lane_ports
    +test=saturation,directed +cases=full_refusal_limit
    +test=crossings
-   +test=resets,reset_sets,reset_hold +seed=1
+   +test=resets,reset_sets,reset_hold,unmapped,unmapped_resets +seed=1
    +test=handshake +seed=1
    +test=bank_pair,analysis_guard,random +seed=3
    +test=reset_discard,resets,reset_sets,reset_hold +seed=2
@@ -264,6 +265,34 @@
        asserted, since the same section and the integration guide
        (Worsted-OMB integration, Clocks) ask for both clocks to run while a
        reset is asserted.
+   * - ``test=unmapped``
+     - STATUS [2] (unmapped access seen, from release 2.1) and ID, which
+       must read 0x4F4D4202. The test starts with an AHB reset, after which
+       the bit must be clear. Reads and writes of every mapped offset from
+       0x000 to 0x024, one at a time and back to back with a COMMIT among
+       them, must leave it clear. A read and a write at each of 14 unmapped
+       addresses must set it, and it must stay set until 1 is written to
+       STATUS [2]. The addresses are 0x028, 0x02C, 0x030 and 0x03C, each
+       haddr bit from 6 to 11 alone, 0xFFC, and 0x060, 0x064 and 0x820, whose
+       word bits [3:0] are those of STATUS and CORE_STATUS. Writes of 0, of 1
+       to [0] alone, of 1 to every bit but 2, and of 1 to bit 2 of ID and
+       CORE_STATUS must leave it set. A STATUS read right behind an unmapped
+       transfer must show it set, and one right behind a clear must show it
+       clear. When the data phase of a clear meets the address phase of an
+       unmapped read or write, the set must win, whether the bit was set or
+       clear before. Transfers with hsel low, htrans IDLE or BUSY, or hready
+       low at 0x028, 0x800 and 0xFFC, alone and between taken transfers, must
+       leave it clear, and such writes of 1 to STATUS must leave it set.
+   * - ``test=unmapped_resets``
+     - An AHB reset in mid-traffic must clear STATUS [2], and the tile in
+       progress and a probe tile after it are checked as in ``test=resets``.
+       A core reset alone in mid-traffic must leave the bit set and set
+       STATUS [0], and a write of 1 to [0] must then clear [0] alone. An
+       unmapped read and an unmapped write whose address phase is on the
+       first hclk edge after an AHB reset of 8 hclk cycles, the minimum, must
+       set it, and a STATUS read right behind must show it. An unmapped write
+       held on the bus in the last cycle of the reset and dropped at the
+       release must not set it.
    * - ``test=lane_ports``
      - Both request ports of every lane, with D, the point that the second
        port must offer, in each of the four slots of each lane. Each tile
@@ -318,6 +347,10 @@
    * - ex_valid, ex_data, ex_last
      - Held while ex_valid is high and ex_ready low. ex_last is high on the
        trailer alone.
+   * - hready
+     - Driven from hreadyout, as for a single slave. ``test=unmapped`` also
+       drives it low for one cycle at a time, in place of another slave's
+       wait state.
    * - hreadyout, hresp
      - High and OKAY at every hclk edge after power-up.
    * - hrdata
@@ -525,6 +558,14 @@
 * The scan ports are left at the func mode (scan_en and test_mode 0). scan_in
   carries random values in the random and reset runs, and scan_out is not
   checked.
+* In ``test=unmapped`` a transfer that sees hready low is dropped after that
+  cycle, which a master would not do. It shows only that such an address
+  phase is not taken.
+* Unmapped transfers are word accesses with haddr[1:0] at 0. Other sizes and
+  byte addresses are not driven.
+* STATUS [2] is judged only in ``test=unmapped`` and
+  ``test=unmapped_resets``. ``test=resets`` reads and writes unmapped
+  addresses and leaves the bit set without reading it.
 * hrdata while hresetn is low is not checked, because an AHB-Lite master
   starts no transfer then.
 * In ``test=reset_sets`` a tile that starts between the release of hresetn
--- a/tb/omb_tb_pkg.sv
+++ b/tb/omb_tb_pkg.sv
@@ -14,7 +14,34 @@
   localparam logic [11:0] REG_COMMIT = 12'h01c;
   localparam logic [11:0] REG_STATUS = 12'h020;
   localparam logic [11:0] REG_CORE_STATUS = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h4f4d_4201;
+  // [7:0] is the revision, 0x02 from release 2.1
+  localparam logic [31:0] ID_VALUE = 32'h4f4d_4202;
+
+  // STATUS bits
+  localparam int STATUS_CORE_RESET = 0;
+  localparam int STATUS_SENDING = 1;
+  localparam int STATUS_UNMAPPED = 2;
+
+  // One AHB-Lite transfer as the bench drives it. It is taken only when sel, trans[1] and ready are all high.
+  typedef struct packed {
+    logic sel;
+    logic [1:0] trans;
+    logic ready;
+    logic write;
+    logic [11:0] addr;
+    logic [31:0] data;
+  } transfer_t;
+
+  function automatic transfer_t transfer(bit write, logic [11:0] addr, logic [31:0] data = 32'h0);
+    transfer_t result;
+    result.sel = 1'b1;
+    result.trans = 2'b10;
+    result.ready = 1'b1;
+    result.write = write;
+    result.addr = addr;
+    result.data = data;
+    return result;
+  endfunction
 
   // point beat flags
   localparam int FLAG_POINT = 48;
--- a/tb/worsted_omb_tb.sv
+++ b/tb/worsted_omb_tb.sv
@@ -61,8 +61,9 @@
   logic [15:0] scan_in = '0;
   logic [15:0] scan_out;
 
-  // single slave on the bus
-  assign hready = hreadyout;
+  // Single slave on the bus. Clearing other_ready stands in for a wait state of another slave.
+  logic other_ready = 1'b1;
+  assign hready = hreadyout && other_ready;
 
   worsted_omb dut (
     .clk_core(clk_core),
@@ -398,6 +399,49 @@
       fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
   endtask
 
+  // Transfers back to back, each address phase in the data phase of the one before. rdata holds what each
+  // transfer's data phase saw on hrdata. Call with aligned set at a falling hclk edge to drive the first address
+  // phase in that cycle.
+  task automatic ahb_burst(input transfer_t transfers [$], output logic [31:0] rdata [$], input bit aligned = 0);
+    transfer_t previous;
+    rdata.delete();
+    while (ahb_busy)
+      @(negedge hclk);
+    ahb_busy = 1;
+    if (!aligned)
+      @(negedge hclk);
+    foreach (transfers[index]) begin
+      if (index > 0) begin
+        previous = transfers[index - 1];
+        hwdata = previous.write ? previous.data : 32'h0;
+        rdata.push_back(hrdata);
+      end
+      hsel = transfers[index].sel;
+      htrans = transfers[index].trans;
+      hwrite = transfers[index].write;
+      haddr = transfers[index].addr;
+      other_ready = transfers[index].ready;
+      hsize = 3'b010;
+      @(negedge hclk);
+    end
+
+    // finish the last data phase
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    other_ready = 1'b1;
+    if (transfers.size() > 0) begin
+      previous = transfers[transfers.size() - 1];
+      hwdata = previous.write ? previous.data : 32'h0;
+      rdata.push_back(hrdata);
+    end
+    foreach (rdata[index])
+      if (!transfers[index].write && $isunknown(rdata[index]))
+        fail($sformatf("read of %03h in a burst returned unknown bits", transfers[index].addr));
+    @(negedge hclk);
+    ahb_busy = 0;
+  endtask
+
   // configuration
 
   task automatic write_staging(config_t cfg);
@@ -2472,6 +2516,308 @@
     end
   endtask
 
+  // unmapped access seen, STATUS [2]
+
+  // Addresses above CORE_STATUS: the boundary, each haddr bit from 6 to 11 alone, the top word, and words whose
+  // low bits alias STATUS and CORE_STATUS.
+  localparam int UNMAPPED_COUNT = 14;
+  localparam logic [11:0] UNMAPPED_ADDRESSES [UNMAPPED_COUNT] = '{
+    12'h028, 12'h02c, 12'h030, 12'h03c, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hffc,
+    12'h060, 12'h820, 12'h064
+  };
+
+  function automatic void check_unmapped(logic [31:0] data, bit expected, string what);
+    if (data[STATUS_UNMAPPED] !== expected)
+      fail($sformatf("%s: STATUS reads %08h, unmapped access bit expected %0b", what, data, expected));
+    if (data[31:3] !== '0)
+      fail($sformatf("%s: STATUS reads %08h, bits 31 to 3 must be 0", what, data));
+  endfunction
+
+  task automatic expect_unmapped(bit expected, string what);
+    logic [31:0] data;
+    ahb_read(REG_STATUS, data);
+    check_unmapped(data, expected, what);
+  endtask
+
+  task automatic unmapped_access(bit write, logic [11:0] addr);
+    logic [31:0] data;
+    if (write) begin
+      ahb_write(addr, random32());
+    end else begin
+      ahb_read(addr, data);
+      if (data !== 32'h0)
+        fail($sformatf("unmapped read of %03h returned %08h", addr, data));
+    end
+  endtask
+
+  // kind 0 hsel low, 1 htrans IDLE, 2 htrans BUSY, 3 hready low
+  function automatic transfer_t not_taken(int kind, bit write, logic [11:0] addr, logic [31:0] data = 32'h0);
+    transfer_t result = transfer(write, addr, data);
+    case (kind)
+      0: result.sel = 1'b0;
+      1: result.trans = 2'b00;
+      2: result.trans = 2'b01;
+      default: result.ready = 1'b0;
+    endcase
+    return result;
+  endfunction
+
+  function automatic string access_name(bit write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
+  function automatic string kind_name(int kind);
+    case (kind)
+      0: return "hsel low";
+      1: return "htrans IDLE";
+      2: return "htrans BUSY";
+      default: return "hready low";
+    endcase
+  endfunction
+
+  // hresetn for the given hclk cycles, then the transfers back to back from the first edge that sees it high. With
+  // held set an unmapped write stands on the bus in the last cycle of the reset and is dropped at release.
+  task automatic ahb_reset_then(int cycles, bit held, input transfer_t transfers [$], output logic [31:0] rdata [$]);
+    while (ahb_busy)
+      @(negedge hclk);
+    @(negedge hclk);
+    hresetn = 1'b0;
+    staged_cfg = CONFIG_RESET;
+    arriving_cfg.push_back(CONFIG_RESET);
+    repeat (cycles - 1)
+      @(negedge hclk);
+    if (held) begin
+      hsel = 1'b1;
+      htrans = 2'b10;
+      hwrite = 1'b1;
+      haddr = 12'hffc;
+    end
+    @(negedge hclk);
+    hresetn = 1'b1;
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    ahb_burst(transfers, rdata, 1'b1);
+  endtask
+
+  task automatic test_unmapped();
+    logic [31:0] data;
+    logic [31:0] rdata [$];
+    transfer_t transfers [$];
+    config_t cfg;
+
+    // start from an AHB reset
+    ahb_reset(8);
+    wait_send_done("send after hresetn");
+    config_arrived(CONFIG_RESET);
+    expect_unmapped(0, "after hresetn");
+    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
+
+    // read and write every mapped offset, one transfer at a time
+    for (int offset = 0; offset <= int'(REG_CORE_STATUS); offset += 4)
+      ahb_read(offset[11:0], data);
+    ahb_write(REG_ID, 32'hffff_ffff);
+    write_staging(staged_cfg);
+    commit("commit among mapped accesses");
+    ahb_write(REG_STATUS, 32'hffff_fffb);
+    ahb_write(REG_CORE_STATUS, 32'hffff_ffff);
+    expect_unmapped(0, "mapped transfers one at a time");
+
+    // repeat them back to back, ending with a STATUS read
+    cfg = staged_cfg;
+    transfers.delete();
+    for (int offset = 0; offset <= int'(REG_CORE_STATUS); offset += 4)
+      transfers.push_back(transfer(1'b0, offset[11:0]));
+    transfers.push_back(transfer(1'b1, REG_ID, 32'hffff_ffff));
+    transfers.push_back(transfer(1'b1, REG_ORIGIN_X, {16'h0, cfg.origin_x}));
+    transfers.push_back(transfer(1'b1, REG_ORIGIN_Y, {16'h0, cfg.origin_y}));
+    transfers.push_back(transfer(1'b1, REG_ORIGIN_Z, {16'h0, cfg.origin_z}));
+    transfers.push_back(transfer(1'b1, REG_SHIFT, {28'h0, cfg.shift}));
+    transfers.push_back(transfer(1'b1, REG_THRESHOLD, {16'h0, cfg.threshold}));
+    transfers.push_back(transfer(1'b1, REG_RATIO, {24'h0, cfg.ratio}));
+    transfers.push_back(transfer(1'b1, REG_COMMIT, 32'h1));
+    transfers.push_back(transfer(1'b1, REG_STATUS, 32'hffff_fffb));
+    transfers.push_back(transfer(1'b1, REG_CORE_STATUS, 32'hffff_ffff));
+    transfers.push_back(transfer(1'b0, REG_STATUS));
+    arriving_cfg.push_back(staged_cfg);
+    ahb_burst(transfers, rdata);
+    if (rdata[0] !== ID_VALUE || rdata[1] !== {16'h0, cfg.origin_x} || rdata[5] !== {16'h0, cfg.threshold})
+      fail($sformatf("back-to-back reads returned ID %08h, ORIGIN_X %08h, THRESHOLD %08h", rdata[0], rdata[1],
+                     rdata[5]));
+    check_unmapped(rdata[transfers.size() - 1], 1'b0, "STATUS read behind mapped transfers back to back");
+    wait_send_done("commit among back-to-back transfers");
+    config_arrived(staged_cfg);
+    expect_unmapped(0, "mapped transfers back to back");
+    $display("unmapped: mapped transfers leave STATUS [2] clear");
+
+    // set it at each unmapped address, read or write, and clear it with a write of 1 to [2]
+    for (int index = 0; index < UNMAPPED_COUNT; index++) begin
+      for (int write = 0; write < 2; write++) begin
+        string what = $sformatf("%s at %03h", access_name(write[0]), UNMAPPED_ADDRESSES[index]);
+        unmapped_access(write[0], UNMAPPED_ADDRESSES[index]);
+        expect_unmapped(1, what);
+        expect_unmapped(1, {what, ", read again"});
+        ahb_write(REG_STATUS, 32'h4);
+        expect_unmapped(0, {what, ", after a write of 1 to [2]"});
+      end
+    end
+    $display("unmapped: %0d addresses set STATUS [2] on a read and on a write", UNMAPPED_COUNT);
+
+    // leave it set on other writes
+    unmapped_access(1'b1, 12'h800);
+    ahb_write(REG_STATUS, 32'h0);
+    expect_unmapped(1, "after a write of 0 to STATUS");
+    ahb_write(REG_STATUS, 32'h1);
+    expect_unmapped(1, "after a write of 1 to STATUS [0] alone");
+    ahb_write(REG_STATUS, 32'hffff_fffb);
+    expect_unmapped(1, "after a write of 1 to every STATUS bit but 2");
+    ahb_write(REG_ID, 32'h4);
+    ahb_write(REG_CORE_STATUS, 32'h4);
+    expect_unmapped(1, "after writes of 1 to bit 2 of ID and CORE_STATUS");
+    ahb_write(REG_STATUS, 32'h4);
+    expect_unmapped(0, "after a write of 1 to STATUS [2]");
+
+    // read STATUS right behind an unmapped transfer and right behind a clear
+    transfers = '{transfer(1'b0, 12'h800), transfer(1'b0, REG_STATUS)};
+    ahb_burst(transfers, rdata);
+    check_unmapped(rdata[1], 1'b1, "STATUS read right behind an unmapped read");
+    transfers = '{transfer(1'b1, REG_STATUS, 32'h4), transfer(1'b0, REG_STATUS)};
+    ahb_burst(transfers, rdata);
+    check_unmapped(rdata[1], 1'b0, "STATUS read right behind a write of 1 to [2]");
+    transfers = '{transfer(1'b1, 12'h028, 32'h4), transfer(1'b0, REG_STATUS)};
+    ahb_burst(transfers, rdata);
+    check_unmapped(rdata[1], 1'b1, "STATUS read right behind an unmapped write");
+    expect_unmapped(1, "after a STATUS read right behind an unmapped write");
+
+    // A clear in the data phase of a STATUS write meets a new unmapped address phase, and the set wins, whether
+    // the bit was set or clear before.
+    for (int round = 0; round < 4; round++) begin
+      string what = $sformatf("clear and unmapped %s in one cycle, bit %s before", access_name(round[0]),
+                              round[1] ? string'("set") : string'("clear"));
+      if (!round[1])
+        ahb_write(REG_STATUS, 32'h4);
+      transfers = '{transfer(1'b1, REG_STATUS, 32'h4), transfer(round[0], round[0] ? 12'h028 : 12'hffc, 32'h4),
+                    transfer(1'b0, REG_STATUS)};
+      ahb_burst(transfers, rdata);
+      check_unmapped(rdata[2], 1'b1, {what, ", read right behind"});
+      expect_unmapped(1, what);
+    end
+
+    // clear it beside a mapped transfer
+    transfers = '{transfer(1'b1, REG_STATUS, 32'h4), transfer(1'b0, REG_CORE_STATUS), transfer(1'b0, REG_STATUS)};
+    ahb_burst(transfers, rdata);
+    check_unmapped(rdata[2], 1'b0, "clear beside a mapped read, read right behind");
+    expect_unmapped(0, "clear beside a mapped read");
+    $display("unmapped: reads right behind and clears against new unmapped transfers checked");
+
+    // drive transfers not taken at unmapped addresses, alone and between taken ones
+    for (int kind = 0; kind < 4; kind++) begin
+      for (int write = 0; write < 2; write++) begin
+        string what = $sformatf("%s %s not taken", kind_name(kind), access_name(write[0]));
+        transfers = '{not_taken(kind, write[0], 12'h028, 32'h4), not_taken(kind, write[0], 12'h800, 32'h4),
+                      not_taken(kind, write[0], 12'hffc, 32'h4), transfer(1'b0, REG_STATUS)};
+        ahb_burst(transfers, rdata);
+        check_unmapped(rdata[3], 1'b0, {what, ", read right behind"});
+        expect_unmapped(0, what);
+
+        // Drive hready low only outside the slave's own data phase, because there hready comes from the slave.
+        if (kind < 3) begin
+          transfers = '{transfer(1'b0, REG_ID), not_taken(kind, write[0], 12'h400, 32'h4),
+                        transfer(1'b0, REG_STATUS)};
+          ahb_burst(transfers, rdata);
+          check_unmapped(rdata[2], 1'b0, {what, " between taken transfers"});
+        end
+      end
+    end
+
+    // drive writes of 1 to STATUS [2] that are not taken
+    unmapped_access(1'b0, 12'h030);
+    for (int kind = 0; kind < 4; kind++) begin
+      transfers = '{not_taken(kind, 1'b1, REG_STATUS, 32'hffff_ffff)};
+      ahb_burst(transfers, rdata);
+      expect_unmapped(1, $sformatf("%s write of 1 to STATUS [2] not taken", kind_name(kind)));
+    end
+    ahb_write(REG_STATUS, 32'h4);
+    expect_unmapped(0, "end of the unmapped test");
+    $display("unmapped: transfers not taken change nothing");
+  endtask
+
+  task automatic test_unmapped_resets();
+    logic [31:0] data;
+    logic [31:0] rdata [$];
+    transfer_t transfers [$];
+    transfer_t none [$];
+    gap_percent = 20;
+    ex_ready_percent = 60;
+    ex_stall_percent = 0;
+
+    // clear it with hresetn alone in mid-traffic
+    ahb_reset(8);
+    wait_send_done("send after hresetn");
+    config_arrived(CONFIG_RESET);
+    name_tile("unmapped, hresetn in traffic");
+    start_traffic(600);
+    repeat (random_range(100, 300))
+      @(posedge clk_core);
+    unmapped_access(1'b1, 12'h400);
+    expect_unmapped(1, "unmapped write in mid-traffic");
+    ahb_reset(8);
+    expect_unmapped(0, "hresetn alone in mid-traffic");
+    wait_send_done("send after hresetn in mid-traffic");
+    config_arrived(CONFIG_RESET);
+    wait_sent("traffic through hresetn");
+    end_tile("tile through hresetn");
+    probe(0, "after hresetn with STATUS [2] set");
+
+    // keep it through a core reset alone, and clear the core reset flag alone
+    name_tile("unmapped, core reset in traffic");
+    start_traffic(400);
+    repeat (random_range(100, 300))
+      @(posedge clk_core);
+    pt_queue.delete();
+    unmapped_access(1'b0, 12'h028);
+    core_reset(MIN_RESET_NS);
+    probe(0, "after a core reset with STATUS [2] set");
+    repeat (STATUS_GUARD)
+      @(posedge hclk);
+    ahb_read(REG_STATUS, data);
+    check_unmapped(data, 1'b1, "core reset alone");
+    if (data[STATUS_CORE_RESET] !== 1'b1)
+      fail($sformatf("core reset alone: STATUS reads %08h, core reset flag not set", data));
+    ahb_write(REG_STATUS, 32'h1);
+    ahb_read(REG_STATUS, data);
+    check_unmapped(data, 1'b1, "after a write of 1 to STATUS [0] behind a core reset");
+    if (data[STATUS_CORE_RESET] !== 1'b0)
+      fail($sformatf("core reset flag did not clear, STATUS reads %08h", data));
+    ahb_write(REG_STATUS, 32'h4);
+    expect_unmapped(0, "cleared after the core reset");
+    $display("unmapped resets: hresetn alone clears STATUS [2] and a core reset alone leaves it");
+
+    // An unmapped transfer on the first edge after hresetn sets it, with hresetn at its minimum of 8 hclk cycles.
+    for (int write = 0; write < 2; write++) begin
+      string what = $sformatf("unmapped %s in the first cycle after hresetn", access_name(write[0]));
+      transfers = '{transfer(write[0], write ? 12'hffc : 12'h028, 32'h4), transfer(1'b0, REG_STATUS)};
+      ahb_reset_then(8, 1'b0, transfers, rdata);
+      if (!write && rdata[0] !== 32'h0)
+        fail($sformatf("%s returned %08h", what, rdata[0]));
+      check_unmapped(rdata[1], 1'b1, {what, ", STATUS read right behind"});
+      wait_send_done(what);
+      config_arrived(CONFIG_RESET);
+      expect_unmapped(1, what);
+      ahb_write(REG_STATUS, 32'h4);
+    end
+
+    // hold an unmapped write through the last cycle of hresetn
+    unmapped_access(1'b0, 12'h800);
+    ahb_reset_then(8, 1'b1, none, rdata);
+    wait_send_done("send after hresetn with a transfer held");
+    config_arrived(CONFIG_RESET);
+    expect_unmapped(0, "unmapped write held in the last cycle of hresetn");
+    $display("unmapped resets: transfers around the release of hresetn checked");
+  endtask
+
   // start, watchdog and end
 
   task automatic run_test(string name);
@@ -2492,6 +2838,8 @@
       "reset_sets": test_reset_sets();
       "reset_hold": test_reset_hold();
       "lane_ports": test_lane_ports();
+      "unmapped": test_unmapped();
+      "unmapped_resets": test_unmapped_resets();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
