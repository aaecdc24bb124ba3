// Worsted-OMB top-level testbench

module worsted_omb_tb;
  import omb_pkg::*;
  import omb_tb_pkg::*;

  // The bench drives every input and samples every output on the falling edge of the port's clock. Outputs
  // change only on rising edges, so a falling-edge sample is what the next rising edge sees, and no result
  // depends on how a simulator orders processes at an edge.

  // pt_ready and ex_valid may stay high for this many rising edges after rst_core_n falls.
  localparam int RESET_GRACE = 4;
  // A CORE_STATUS read is trusted only this many hclk cycles after the event that it must reflect, which covers
  // two rounds of the snapshot handshake.
  localparam int STATUS_GUARD = 16;
  localparam int MAX_IN = 32768;
  localparam int MAX_OUT = 32768;
  localparam real MIN_RESET_NS = 20.0;

  // run options
  string test_name = "";
  string case_list = "";
  int unsigned seed = 1;
  real core_period_ns = 0.9375;
  real hclk_period_ns = 2.5;
  real hclk_phase_ns = 0.3;
  bit clocks_on = 0;

  // clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;

  // point stream
  logic pt_valid = 1'b0;
  logic [63:0] pt_data = '0;
  logic pt_ready;

  // export stream
  logic ex_valid;
  logic [127:0] ex_data;
  logic ex_last;
  logic ex_ready = 1'b0;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  // test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Single slave on the bus. Clearing other_ready stands in for a wait state of another slave.
  logic other_ready = 1'b1;
  assign hready = hreadyout && other_ready;

  worsted_omb dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pt_valid(pt_valid),
    .pt_data(pt_data),
    .pt_ready(pt_ready),
    .ex_valid(ex_valid),
    .ex_data(ex_data),
    .ex_last(ex_last),
    .ex_ready(ex_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    wait (clocks_on);
    forever begin
      #(core_period_ns * 0.5 * 1ns);
      clk_core = ~clk_core;
    end
  end

  // While hclk_held is set, hclk stays low from its next falling edge and then resumes on the same grid.
  bit hclk_held = 0;

  initial begin
    wait (clocks_on);
    #(hclk_phase_ns * 1ns);
    forever begin
      #(hclk_period_ns * 0.5 * 1ns);
      if (hclk || !hclk_held)
        hclk = ~hclk;
    end
  end

  // bench state

  // The set that the core is known to hold, and sets that may have arrived since then.
  config_t staged_cfg = CONFIG_RESET;
  config_t held_cfg = CONFIG_RESET;
  config_t arriving_cfg [$];
  tile_t open_tile;
  tile_t closed_tiles [$];
  tile_t all_tiles [$];
  int tiles_opened = 0;
  int tiles_since_reset = 0;
  logic [31:0] status_seen = '0;
  int core_resets = 0;
  longint last_trailer_cycle = -100000;

  int core_reset_age = 0;
  longint release_transfers = 0;
  longint release_cycle = 0;
  longint first_beat_cycle = 0;
  bit port_checks = 0;
  bit ahb_checks = 0;
  bit scan_noise = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    core_reset_age <= rst_core_n ? 0 : core_reset_age + 1;
  end

  function automatic tile_t start_tile(string label);
    tile_t tile = new($sformatf("%s, tile %0d", label, tiles_opened));
    tiles_opened++;
    all_tiles.push_back(tile);
    return tile;
  endfunction

  function automatic void add_cfg(tile_t tile, config_t cfg);
    foreach (tile.cfg[index])
      if (tile.cfg[index] == cfg)
        return;
    tile.cfg.push_back(cfg);
  endfunction

  // A tile runs on the set that the core holds when its first beat is taken.
  function automatic void begin_tile(tile_t tile);
    tile.first_cycle = core_cycle + 1;
    if (!tile.cfg_given) begin
      tile.cfg.delete();
      tile.cfg.push_back(held_cfg);
      foreach (arriving_cfg[index])
        add_cfg(tile, arriving_cfg[index]);
    end
  endfunction

  function automatic void config_arrived(config_t cfg);
    held_cfg = cfg;
    arriving_cfg.delete();
  endfunction

  // point stream driver

  logic [63:0] pt_queue [$];
  int gap_percent = 0;
  int gap_max = 4;
  int gap_left = 0;
  longint pt_transfers = 0;
  longint last_transfer_cycle = 0;
  string tile_label = "run";

  // A beat presented at a falling edge with pt_ready high is taken at the next rising edge.
  bit pt_taking = 0;

  // The source sets bit 50 on the first beat of each of its tiles. The bench follows ingest by the same rule, so
  // between tiles a beat without bit 50 is discarded.
  bit source_between = 1;
  bit ingest_between = 1;
  longint discarded_beats = 0;

  function automatic bit next_between(bit between, logic [63:0] beat);
    return between ? !(beat[FLAG_FIRST] && !beat[FLAG_LAST]) : beat[FLAG_LAST];
  endfunction

  function automatic void queue_beat(logic [63:0] beat);
    if (source_between)
      beat[FLAG_FIRST] = 1'b1;
    source_between = next_between(source_between, beat);
    pt_queue.push_back(beat);
  endfunction

  // a beat exactly as given
  function automatic void queue_raw(logic [63:0] beat);
    source_between = next_between(source_between, beat);
    pt_queue.push_back(beat);
  endfunction

  // The source drops the rest of its tile, so its next beat starts one.
  function automatic void source_restart();
    source_between = 1;
  endfunction

  // cycles from the last beat of a tile to the first export beat
  longint last_beat_cycle = 0;
  longint drain_cycles = -1;
  bit drain_wait = 0;

  always @(negedge clk_core) begin
    if (pt_valid !== 1'b1 || pt_taking) begin
      if (gap_left > 0) begin
        gap_left--;
        pt_valid = 1'b0;
      end else if (pt_queue.size() > 0) begin
        pt_valid = 1'b1;
        pt_data = pt_queue.pop_front();
        gap_left = (gap_percent > 0 && random_below(100) < gap_percent) ? random_range(1, gap_max) : 0;
      end else begin
        pt_valid = 1'b0;
      end
    end

    pt_taking = pt_valid === 1'b1 && pt_ready === 1'b1;
    if (pt_taking) begin
      pt_transfers++;
      last_transfer_cycle = core_cycle + 1;
      if (pt_transfers == release_transfers + 1)
        first_beat_cycle = core_cycle + 1;
      if (!rst_core_n && core_reset_age >= RESET_GRACE)
        fail("point beat taken while the core is in reset");
      if (rst_core_n && open_tile != null) begin
        if (ingest_between && !pt_data[FLAG_FIRST]) begin
          discarded_beats++;
        end else begin
          if (ingest_between)
            begin_tile(open_tile);
          open_tile.beats.push_back(pt_data);
          if (pt_data[FLAG_LAST]) begin
            last_beat_cycle = core_cycle + 1;
            drain_wait = 1;
            closed_tiles.push_back(open_tile);
            open_tile = start_tile(tile_label);
          end
        end
        ingest_between = next_between(ingest_between, pt_data);
      end
    end
  end

  // export monitor and ex_ready

  int ex_ready_percent = 100;
  int ex_stall_percent = 0;
  int ex_stall_left = 0;
  logic [127:0] packet [$];
  logic stalled_valid = 1'b0;
  logic [127:0] stalled_data = '0;
  logic stalled_last = 1'b0;
  longint export_beats = 0;
  tile_t exported_tile;

  always @(negedge clk_core) begin
    if (ex_stall_left > 0) begin
      ex_stall_left--;
      ex_ready = 1'b0;
    end else if (ex_stall_percent > 0 && random_below(1000) < ex_stall_percent) begin
      ex_stall_left = random_range(10, 120);
      ex_ready = 1'b0;
    end else begin
      ex_ready = ex_ready_percent >= 100 || random_below(100) < ex_ready_percent;
    end

    if (port_checks) begin
      if (!rst_core_n) begin
        if (core_reset_age >= RESET_GRACE) begin
          if (pt_ready !== 1'b0)
            fail("pt_ready is not low while the core is in reset");
          if (ex_valid !== 1'b0)
            fail("ex_valid is not low while the core is in reset");
        end
        packet.delete();
        stalled_valid = 1'b0;
      end else begin
        if ($isunknown(pt_ready) || $isunknown(ex_valid)
            || (ex_valid === 1'b1 && ($isunknown(ex_data) || $isunknown(ex_last))))
          fail("unknown value on pt_ready or the export stream");

        // a stalled beat must hold
        if (stalled_valid) begin
          if (ex_valid !== 1'b1)
            fail("ex_valid fell before its beat was taken");
          else if (ex_data !== stalled_data || ex_last !== stalled_last)
            fail("export beat changed before it was taken");
        end
        stalled_valid = ex_valid === 1'b1 && ex_ready !== 1'b1;
        if (drain_wait && ex_valid === 1'b1) begin
          drain_cycles = core_cycle - last_beat_cycle;
          drain_wait = 0;
        end
        stalled_data = ex_data;
        stalled_last = ex_last;

        if (ex_valid === 1'b1 && ex_ready === 1'b1) begin
          export_beats++;
          if (ex_last !== (ex_data[127:124] == BEAT_TRAILER))
            fail($sformatf("ex_last %0b on a beat of type %h", ex_last, ex_data[127:124]));
          packet.push_back(ex_data);
          if (ex_data[127:124] == BEAT_TRAILER) begin
            last_trailer_cycle = core_cycle + 1;
            tiles_since_reset++;
            if (closed_tiles.size() == 0) begin
              fail("a tile was exported that the bench did not end");
            end else begin
              exported_tile = closed_tiles.pop_front();
              exported_tile.packet = packet;
              check_tile(exported_tile);
            end
            packet.delete();
          end
        end
      end
    end
  end

  // AHB-Lite master

  bit ahb_busy = 0;

  always @(negedge hclk) begin
    if (ahb_checks && hresetn) begin
      if (hreadyout !== 1'b1)
        fail("hreadyout is not high");
      if (hresp !== 1'b0)
        fail("hresp is not OKAY");
    end
    if (scan_noise)
      scan_in = random32();
  end

  // One transfer, address phase from a falling edge. Call with aligned set at a falling hclk edge to drive the
  // address phase in that cycle.
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit aligned = 0);
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1;
    if (!aligned)
      @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    hsize = 3'b010;

    // data phase
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    rdata = hrdata;
    if (!write && $isunknown(rdata))
      fail($sformatf("read of %03h returned unknown bits", addr));
    @(negedge hclk);
    ahb_busy = 0;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, addr, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  // Transfers back to back, each address phase in the data phase of the one before. rdata holds what each
  // transfer's data phase saw on hrdata. Call with aligned set at a falling hclk edge to drive the first address
  // phase in that cycle.
  task automatic ahb_burst(input transfer_t transfers [$], output logic [31:0] rdata [$], input bit aligned = 0);
    transfer_t previous;
    rdata.delete();
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1;
    if (!aligned)
      @(negedge hclk);
    foreach (transfers[index]) begin
      if (index > 0) begin
        previous = transfers[index - 1];
        hwdata = previous.write ? previous.data : 32'h0;
        rdata.push_back(hrdata);
      end
      hsel = transfers[index].sel;
      htrans = transfers[index].trans;
      hwrite = transfers[index].write;
      haddr = transfers[index].addr;
      other_ready = transfers[index].ready;
      hsize = 3'b010;
      @(negedge hclk);
    end

    // finish the last data phase
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    other_ready = 1'b1;
    if (transfers.size() > 0) begin
      previous = transfers[transfers.size() - 1];
      hwdata = previous.write ? previous.data : 32'h0;
      rdata.push_back(hrdata);
    end
    foreach (rdata[index])
      if (!transfers[index].write && $isunknown(rdata[index]))
        fail($sformatf("read of %03h in a burst returned unknown bits", transfers[index].addr));
    @(negedge hclk);
    ahb_busy = 0;
  endtask

  // configuration

  task automatic write_staging(config_t cfg);
    ahb_write(REG_ORIGIN_X, {16'h0, cfg.origin_x});
    ahb_write(REG_ORIGIN_Y, {16'h0, cfg.origin_y});
    ahb_write(REG_ORIGIN_Z, {16'h0, cfg.origin_z});
    ahb_write(REG_SHIFT, {28'h0, cfg.shift});
    ahb_write(REG_THRESHOLD, {16'h0, cfg.threshold});
    ahb_write(REG_RATIO, {24'h0, cfg.ratio});
    staged_cfg = cfg;
  endtask

  task automatic expect_staging(config_t cfg, string what);
    expect_register(REG_ORIGIN_X, 32'h0000_ffff, {16'h0, cfg.origin_x}, what);
    expect_register(REG_ORIGIN_Y, 32'h0000_ffff, {16'h0, cfg.origin_y}, what);
    expect_register(REG_ORIGIN_Z, 32'h0000_ffff, {16'h0, cfg.origin_z}, what);
    expect_register(REG_SHIFT, 32'h0000_000f, {28'h0, cfg.shift}, what);
    expect_register(REG_THRESHOLD, 32'h0000_ffff, {16'h0, cfg.threshold}, what);
    expect_register(REG_RATIO, 32'h0000_00ff, {24'h0, cfg.ratio}, what);
  endtask

  task automatic wait_send_done(string what);
    logic [31:0] data;
    int polls = 0;
    repeat (4)
      @(posedge hclk);
    forever begin
      ahb_read(REG_COMMIT, data);
      if (!data[0])
        break;
      polls++;
      if (polls > 2000) begin
        fail($sformatf("%s: configuration send still in progress after %0d polls", what, polls));
        finish_bench();
      end
    end
  endtask

  // Start the send and wait for COMMIT [0] to clear. A tile whose first beat is taken meanwhile may run on either set.
  task automatic commit(string what);
    arriving_cfg.push_back(staged_cfg);
    ahb_write(REG_COMMIT, 32'h1);
    wait_send_done(what);
    config_arrived(staged_cfg);
  endtask

  task automatic wait_started(tile_t tile, string what, longint limit = 200000);
    longint start = core_cycle;
    while (tile.beats.size() == 0) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: tile took no beat in %0d cycles", what, limit));
        finish_bench();
      end
    end
  endtask

  // Between tiles ingest takes beats, so pt_ready rises once block 0 is written and a set is held.
  task automatic wait_ingest_open(string what, longint limit = 20000);
    longint start = core_cycle;
    wait_sent(what);
    forever begin
      @(negedge clk_core);
      if (pt_ready === 1'b1)
        break;
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: pt_ready still low after %0d cycles", what, limit));
        finish_bench();
      end
    end
  endtask

  function automatic void name_tile(string label);
    tile_label = label;
    if (open_tile != null && open_tile.beats.size() == 0)
      open_tile.label = $sformatf("%s, tile %0d", label, tiles_opened - 1);
  endfunction

  task automatic set_config(config_t cfg, string what);
    write_staging(cfg);
    commit(what);
  endtask

  // stream tasks

  task automatic push_point(int x, int y, int z, bit last = 0);
    queue_beat(point_beat(x, y, z, last));
  endtask

  task automatic push_last();
    queue_beat(last_beat());
  endtask

  task automatic mark_last();
    logic [63:0] beat = pt_queue.pop_back();
    beat[FLAG_LAST] = 1'b1;
    pt_queue.push_back(beat);
    source_between = 1;
  endtask

  // eight points at the centres of the octants of a cube, so that the spread is the same on every axis
  task automatic push_corners(int x0, int y0, int z0, int size, int copies = 1);
    repeat (copies)
      for (int o = 0; o < 8; o++)
        push_point(x0 + size / 4 + (o[0] ? size / 2 : 0), y0 + size / 4 + (o[1] ? size / 2 : 0),
                   z0 + size / 4 + (o[2] ? size / 2 : 0));
  endtask

  task automatic wait_sent(string what, longint limit = 400000);
    longint start = core_cycle;
    while (pt_queue.size() > 0 || pt_valid === 1'b1) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: %0d beats still waiting after %0d cycles (pt_ready %b)", what, pt_queue.size(), limit,
                       pt_ready));
        finish_bench();
      end
    end
  endtask

  task automatic wait_transfers(longint count, string what, longint limit = 400000);
    longint start = core_cycle;
    while (pt_transfers < count) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: stream stopped at beat %0d of %0d", what, pt_transfers, count));
        finish_bench();
      end
    end
  endtask

  task automatic wait_exported(string what, longint limit = 400000);
    longint start = core_cycle;
    wait_sent(what, limit);
    while (closed_tiles.size() > 0) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: tile not exported after %0d cycles (%0d beats seen)", what, limit, packet.size()));
        finish_bench();
      end
    end
  endtask

  task automatic end_tile(string what);
    push_last();
    wait_exported(what);
  endtask

  task automatic read_core_status(output logic [31:0] status);
    repeat (STATUS_GUARD)
      @(posedge hclk);
    ahb_read(REG_CORE_STATUS, status);
  endtask

  task automatic wait_quiescent(string what, output logic [31:0] status, input longint limit = 400000);
    longint start = core_cycle;
    repeat (STATUS_GUARD)
      @(posedge hclk);
    forever begin
      ahb_read(REG_CORE_STATUS, status);
      status_seen |= status;
      if (status[0]) begin
        check_quiescent_status(status);
        note_barrier(status);
        break;
      end
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: core not quiescent after %0d cycles, status %08h", what, limit, status));
        finish_bench();
      end
    end
  endtask

  // A quiescent core is running with a set, and has exported every tile that the bench has seen.
  function automatic void check_quiescent_status(logic [31:0] status);
    if (status[5:1] != 5'b10001 || status[7:6] != 0 || status[15] != 0)
      fail($sformatf("quiescent status word %08h has wrong state bits", status));
    if (int'(status[31:16]) != tiles_since_reset % 65536)
      fail($sformatf("status word counts %0d tiles exported, the bench saw %0d", status[31:16], tiles_since_reset));
  endfunction

  // With the stream idle and the core quiescent, every point so far is stored and the splits are known.
  function automatic void note_barrier(logic [31:0] status);
    if (open_tile != null && pt_queue.size() == 0 && pt_valid !== 1'b1) begin
      open_tile.barrier_beat.push_back(open_tile.beats.size());
      open_tile.barrier_splits.push_back(127 - int'(status[14:8]));
    end
  endfunction

  // An analysis takes over 500 cycles from the snapshot that shows it busy, so the next beat is taken while it runs.
  task automatic wait_analysis(string what, longint limit = 20000);
    logic [31:0] status;
    longint start = core_cycle;
    forever begin
      ahb_read(REG_CORE_STATUS, status);
      status_seen |= status;
      if (status[3])
        break;
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: no analysis busy after %0d cycles, status %08h", what, limit, status));
        finish_bench();
      end
    end
  endtask

  task automatic expect_free_blocks(int expected, string what);
    logic [31:0] status;
    wait_quiescent(what, status);
    if (int'(status[14:8]) != expected)
      fail($sformatf("%s: %0d free blocks, expected %0d", what, status[14:8], expected));
    else
      $display("%s: %0d free blocks at cycle %0d", what, expected, core_cycle);
  endtask

  // resets

  task automatic drop_tiles();
    closed_tiles.delete();
    open_tile = null;
  endtask

  // Assert and release on falling clk_core edges, holding at least low_ns.
  task automatic core_reset(real low_ns);
    realtime start;
    @(negedge clk_core);
    start = $realtime;
    rst_core_n = 1'b0;
    core_resets++;
    tiles_since_reset = 0;
    drop_tiles();
    ingest_between = 1;
    drain_wait = 0;
    while ($realtime - start < low_ns * 1ns)
      @(negedge clk_core);
    rst_core_n = 1'b1;
    release_transfers = pt_transfers;
    release_cycle = core_cycle;

    // Ingest opens only when the staging set sent after the reset has arrived.
    config_arrived(staged_cfg);
    open_tile = start_tile($sformatf("after core reset %0d", core_resets));
  endtask

  // first: 0 nothing, 1 a write to THRESHOLD, 2 a read of ID, in the first cycle after release
  task automatic ahb_reset(int cycles, int first = 0, logic [31:0] value = 32'h0);
    logic [31:0] data;
    while (ahb_busy)
      @(negedge hclk);
    @(negedge hclk);
    hresetn = 1'b0;
    staged_cfg = CONFIG_RESET;
    arriving_cfg.push_back(CONFIG_RESET);
    repeat (cycles)
      @(negedge hclk);
    hresetn = 1'b1;
    if (first == 1) begin
      ahb_access(1'b1, REG_THRESHOLD, value, data, 1'b1);
      staged_cfg.threshold = value[15:0];
    end else if (first == 2) begin
      ahb_access(1'b0, REG_ID, 32'h0, data, 1'b1);
      if (data !== ID_VALUE)
        fail($sformatf("read in the first cycle after hresetn returned %08h, not the ID", data));
    end
  endtask

  // expected 2 reads and clears the flag without judging it
  task automatic expect_sticky(int expected, string what);
    logic [31:0] data;
    repeat (STATUS_GUARD)
      @(posedge hclk);
    ahb_read(REG_STATUS, data);
    if (expected < 2 && data[0] !== expected[0])
      fail($sformatf("%s: core reset flag reads %0b, expected %0b", what, data[0], expected));
    if (data[0]) begin
      ahb_write(REG_STATUS, 32'h1);
      ahb_read(REG_STATUS, data);
      if (data[0] !== 1'b0)
        fail($sformatf("%s: core reset flag did not clear", what));
    end
  endtask

  // configuration sets that tell each other apart

  // Points in 0..2047 are taken only with the origin at 0, points in 4096..6143 only with it at 4096, and a
  // mixed origin drops both kinds. The counts differ by more than the two beats that a reset can leave behind.
  localparam int NEAR_POINTS = 3;
  localparam int FAR_POINTS = 7;

  function automatic config_t origin_set(bit far);
    config_t cfg = CONFIG_RESET;
    if (far) begin
      cfg.origin_x = 16'd4096;
      cfg.origin_y = 16'd4096;
      cfg.origin_z = 16'd4096;
    end
    return cfg;
  endfunction

  task automatic push_probe_near();
    for (int index = 0; index < NEAR_POINTS; index++)
      push_point(random_range(0, 2047), random_range(0, 2047), random_range(0, 2047));
  endtask

  task automatic push_probe_far(int count = FAR_POINTS);
    for (int index = 0; index < count; index++)
      push_point(random_range(4096, 6143), random_range(4096, 6143), random_range(4096, 6143));
  endtask

  task automatic push_probe_tile();
    push_probe_near();
    push_probe_far();
    push_last();
  endtask

  // the next tile may run on expected or other, and the first of them is the one to check
  function automatic void expect_sets(tile_t tile, config_t expected, config_t other);
    tile.cfg.delete();
    tile.cfg.push_back(expected);
    tile.cfg.push_back(other);
    tile.cfg_given = 1;
  endfunction

  function automatic void check_set(tile_t tile, bit far, string what);
    if (!tile.exported)
      fail($sformatf("%s: tile was not exported", what));
    else if (tile.chosen != 0)
      fail($sformatf("%s: tile ran on the set with origin %0d, not %0d", what, far ? 0 : 4096, far ? 4096 : 0));
  endfunction

  // Send one probe tile and check which set it used. The source starts a new tile, whatever it was sending.
  task automatic probe(bit far, string what, input bit strict = 1);
    tile_t tile;
    wait_sent(what);
    tile = open_tile;
    expect_sets(tile, origin_set(far), origin_set(!far));
    source_restart();
    push_probe_tile();
    wait_exported(what);
    if (strict)
      check_set(tile, far, what);
  endtask

  // random traffic

  function automatic int to_raw(int q, logic [15:0] origin, logic [3:0] shift);
    int low = shift == 0 ? 0 : random_below(1 << shift);
    return $signed(origin) + (q <<< shift) + low;
  endfunction

  task automatic random_points(config_t cfg, int count, ref logic [63:0] beats [$]);
    int clusters = random_range(2, 7);
    int cx [8];
    int cy [8];
    int cz [8];
    int kind [8];
    int spread [8];
    int qx;
    int qy;
    int qz;
    int widths [5] = '{2, 8, 40, 160, 600};
    logic [63:0] beat;
    for (int c = 0; c < clusters; c++) begin
      cx[c] = random_below(4096);
      cy[c] = random_below(4096);
      cz[c] = random_below(4096);
      kind[c] = random_below(4);
      spread[c] = widths[random_below(5)];
    end
    for (int index = 0; index < count; index++) begin
      int choice = random_below(100);
      int c = random_below(clusters);
      if (choice < 3) begin
        beat = {random32(), random32()};
        beat[FLAG_POINT] = 1'b1;
        beat[FLAG_LAST] = 1'b0;
      end else if (choice < 7) begin
        beat = {random32(), random32()};
        beat[FLAG_POINT] = 1'b0;
        beat[FLAG_LAST] = 1'b0;
      end else begin
        if (choice < 15) begin
          qx = random_range(-300, 4400);
          qy = random_range(-300, 4400);
          qz = random_range(-300, 4400);
        end else if (choice < 25) begin
          qx = random_below(4096);
          qy = random_below(4096);
          qz = random_below(4096);
        end else begin
          qx = cx[c] + random_range(-spread[c], spread[c]);
          qy = cy[c] + random_range(-spread[c], spread[c]);
          qz = cz[c] + random_range(-spread[c], spread[c]);
          if (kind[c] == 1)
            qz = cz[c];
          if (kind[c] == 2) begin
            qy = cy[c];
            qz = cz[c];
          end
          if (kind[c] == 3 && random_below(2) == 0) begin
            qx = cx[c];
            qy = cy[c];
            qz = cz[c];
          end
        end
        beat = point_beat(to_raw(qx, cfg.origin_x, cfg.shift), to_raw(qy, cfg.origin_y, cfg.shift),
                          to_raw(qz, cfg.origin_z, cfg.shift));
        beat[63:50] = random32();
      end
      beats.push_back(beat);
    end
  endtask

  function automatic config_t random_config();
    config_t cfg;
    int thresholds [6] = '{0, 4, 8, 16, 32, 64};
    int ratios [6] = '{0, 16, 48, 64, 128, 255};
    cfg.shift = random_below(4);
    cfg.origin_x = random_range(-32768, 32767 - (4096 << cfg.shift));
    cfg.origin_y = random_range(-32768, 32767 - (4096 << cfg.shift));
    cfg.origin_z = random_range(-32768, 32767 - (4096 << cfg.shift));
    cfg.threshold = thresholds[random_below(6)];
    cfg.ratio = ratios[random_below(6)];
    return cfg;
  endfunction

  // regions eight levels deep

  function automatic int path_coord(int path [6], int axis);
    int coord = 0;
    for (int level = 1; level <= 6; level++)
      coord += ((path[level-1] >> axis) & 1) << (12 - level);
    return coord;
  endfunction

  // Grow each region's path down to its level-6 cube, then split the eight level-7 cubes, with the threshold
  // at 8 and free blocks checked after every round.
  task automatic grow_regions(int regions, int paths [8][6], int free_before);
    for (int level = 1; level <= 6; level++) begin
      for (int r = 0; r < regions; r++)
        push_corners(path_coord(paths[r], 0), path_coord(paths[r], 1), path_coord(paths[r], 2), 64);
      wait_sent($sformatf("growth round %0d", level));
      expect_free_blocks(free_before - regions * level, $sformatf("growth round %0d", level));
    end
    for (int r = 0; r < regions; r++)
      for (int o = 0; o < 8; o++)
        push_corners(path_coord(paths[r], 0) + (o[0] ? 32 : 0), path_coord(paths[r], 1) + (o[1] ? 32 : 0),
                     path_coord(paths[r], 2) + (o[2] ? 32 : 0), 32);
    wait_sent("growth round 7");
    expect_free_blocks(free_before - regions * 14, "growth round 7");
  endtask

  logic [63:0] window_beats [$];
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  // Stream points with pt_valid held high and return the rate in points per 1,000 cycles.
  task automatic timed_window(int count, string what, output real rate, output longint cycles);
    longint first = pt_transfers;
    longint start;
    gap_percent = 0;
    ex_ready_percent = 100;
    ex_stall_percent = 0;
    @(posedge clk_core);
    start = core_cycle;
    foreach (window_beats[index])
      queue_beat(window_beats[index]);
    window_start_ns = $realtime / 1ns;
    wait_transfers(first + count, what);
    window_end_ns = $realtime / 1ns;
    cycles = last_transfer_cycle - start;
    rate = 1000.0 * count / cycles;
    $display("%s: %0d points in %0d cycles, %0.1f points per 1,000 cycles", what, count, cycles, rate);
  endtask

  // directed cases against the reference model

  logic [31:0] case_cfg [0:5];
  logic [63:0] case_in [0:MAX_IN];
  logic [127:0] case_out [0:MAX_OUT];

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // The reference beats taken for the dropped tile belong to the next one.
  task automatic reset_in_case(string what);
    logic [127:0] expected [$] = open_tile.expected;
    string label = open_tile.label;
    core_reset(MIN_RESET_NS);
    open_tile.expected = expected;
    open_tile.label = {label, " after a core reset"};
    expect_sticky(1, what);
  endtask

  task automatic run_case(string name);
    string stem = {"tests/cases/", name};
    config_t cfg;
    int beats;
    int out_beats;
    int out_index;
    logic [31:0] status;

    if (!file_exists({stem, ".cfg.hex"}) || !file_exists({stem, ".in.hex"}) || !file_exists({stem, ".out.hex"})) begin
      fail($sformatf("case %s: files %s.{cfg,in,out}.hex not found", name, stem));
      return;
    end
    for (int index = 0; index < 6; index++)
      case_cfg[index] = '0;
    case_in[0] = '0;
    case_out[0] = '0;
    $readmemh({stem, ".cfg.hex"}, case_cfg);
    $readmemh({stem, ".in.hex"}, case_in);
    $readmemh({stem, ".out.hex"}, case_out);
    beats = int'(case_in[0]);
    out_beats = int'(case_out[0]);
    if (beats < 1 || beats > MAX_IN || out_beats < 1 || out_beats > MAX_OUT) begin
      fail($sformatf("case %s: %0d input beats and %0d output beats", name, beats, out_beats));
      return;
    end
    cfg.origin_x = case_cfg[0][15:0];
    cfg.origin_y = case_cfg[1][15:0];
    cfg.origin_z = case_cfg[2][15:0];
    cfg.shift = case_cfg[3][3:0];
    cfg.threshold = case_cfg[4][15:0];
    cfg.ratio = case_cfg[5][7:0];
    $display("case %s: %0d beats in, %0d beats out, %s", name, beats, out_beats, config_text(cfg));

    // every tile of the case must open with the first-beat flag
    begin
      bit between = 1;
      for (int index = 1; index <= beats; index++) begin
        if (between && !case_in[index][FLAG_FIRST]) begin
          fail($sformatf("case %s: beat %0d starts a tile without bit 50, so the case files are older than the design",
                         name, index));
          return;
        end
        between = next_between(between, case_in[index]) || resets(case_in[index]);
      end
    end

    // The set applies to the next tile once COMMIT [0] reads 0.
    name_tile(name);
    set_config(cfg, name);

    // one beat at a time, each tile against its slice of the reference
    out_index = 1;
    for (int index = 1; index <= beats; index++) begin
      if (open_tile.expected.size() == 0 && open_tile.beats.size() == 0)
        while (out_index <= out_beats) begin
          open_tile.expected.push_back(case_out[out_index]);
          out_index++;
          if (case_out[out_index-1][127:124] == BEAT_TRAILER)
            break;
        end
      queue_raw(case_in[index]);
      if (case_in[index][FLAG_LAST]) begin
        wait_exported($sformatf("case %s beat %0d", name, index));
      end else if (case_in[index][FLAG_STREAM] && index < beats) begin
        continue;
      end else if (overlaps(case_in[index]) && index < beats) begin
        wait_sent($sformatf("case %s beat %0d", name, index));
        wait_analysis($sformatf("case %s beat %0d", name, index));
      end else if (resets(case_in[index]) && index < beats) begin
        wait_sent($sformatf("case %s beat %0d", name, index));
        wait_quiescent($sformatf("case %s beat %0d", name, index), status);
        reset_in_case($sformatf("case %s beat %0d", name, index));
      end else begin
        wait_sent($sformatf("case %s beat %0d", name, index));
        if (index == beats) begin
          $display("case %s: input has no last beat, one is added", name);
          end_tile(name);
        end else begin
          wait_quiescent($sformatf("case %s beat %0d", name, index), status);
        end
      end
    end
    if (out_index <= out_beats)
      fail($sformatf("case %s: %0d reference beats were never matched to a tile", name, out_beats - out_index + 1));
  endtask

  task automatic test_directed();
    string name = "";
    int count = 0;
    gap_percent = 0;
    ex_ready_percent = 70;
    if (case_list == "") begin
      fail("test=directed needs +cases=NAME,NAME");
      return;
    end
    for (int index = 0; index <= case_list.len(); index++) begin
      if (index == case_list.len() || case_list[index] == ",") begin
        if (name != "") begin
          run_case(name);
          count++;
        end
        name = "";
      end else begin
        name = {name, string'(case_list[index])};
      end
    end
    $display("%0d directed cases run", count);
  endtask

  // random traffic with many points in flight

  task automatic test_random();
    config_t cfg;
    config_t following;
    logic [63:0] beats [$];
    int half;
    int tiles = 6;
    tile_t prior = null;
    int taken;
    point_t q;
    logic [31:0] status;
    scan_noise = 1;
    cfg = random_config();
    set_config(cfg, "first random set");
    for (int tile = 0; tile < tiles; tile++) begin
      gap_percent = (seed % 2 == 1) ? 30 : random_below(3) * 10;
      gap_max = random_range(1, 12);
      ex_ready_percent = (seed % 2 == 1) ? random_range(30, 70) : random_range(80, 100);
      ex_stall_percent = random_below(2) * 5;
      name_tile($sformatf("random %0d", tile));
      beats.delete();
      random_points(cfg, random_range(600, 1200), beats);
      taken = 0;
      foreach (beats[index])
        taken += beats[index][FLAG_POINT] && quantize(beats[index], cfg, q);
      $display("random tile %0d: %0d beats, %0d in the tile, %s, gaps %0d%%, ex_ready %0d%%", tile, beats.size(),
               taken, config_text(cfg), gap_percent, ex_ready_percent);
      half = beats.size() / 2;

      // beats between tiles without bit 50, which ingest must discard
      repeat (random_below(4)) begin
        logic [63:0] stray = {random32(), random32()};
        stray[FLAG_FIRST] = 1'b0;
        queue_raw(stray);
      end
      for (int index = 0; index < half; index++)
        queue_beat(beats[index]);

      // the set for the next tile is sent once this tile has started
      while (open_tile == prior)
        @(posedge clk_core);
      prior = open_tile;
      wait_started(prior, "random tile");

      // next set while the first half streams, then a quiescent point in some tiles
      following = random_config();
      set_config(following, "random set");
      if (tile % 2 == 0) begin
        wait_sent("first half");
        wait_quiescent("random tile middle", status);
      end
      for (int index = half; index < beats.size(); index++)
        queue_beat(beats[index]);
      if (random_below(2) == 0)
        mark_last();
      else
        push_last();
      cfg = following;
    end
    wait_exported("random tiles");
  endtask

  // workload: eight regions eight levels deep

  task automatic test_workload();
    config_t cfg = CONFIG_RESET;
    int paths [8][6];
    real rate;
    longint cycles;
    int count = 8192;
    cfg.threshold = 8;
    set_config(cfg, "workload set");
    name_tile("workload");

    // octant (r + 3k) mod 8 at level k differs between regions at every level
    for (int r = 0; r < 8; r++)
      for (int level = 1; level <= 6; level++)
        paths[r][level-1] = (r + 3 * level) % 8;
    grow_regions(8, paths, 127);

    window_beats.delete();
    for (int index = 0; index < count; index++) begin
      int r = index % 8;
      window_beats.push_back(point_beat(path_coord(paths[r], 0) + random_below(64),
                                        path_coord(paths[r], 1) + random_below(64),
                                        path_coord(paths[r], 2) + random_below(64)));
    end
    timed_window(count, "workload window", rate, cycles);
    $display("FIGURE points_per_kcycle %0.1f", rate);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE window_start_ns %0.3f", window_start_ns);
    $display("FIGURE window_end_ns %0.3f", window_end_ns);
    if (rate < 125.0 * LANES)
      fail($sformatf("workload rate %0.1f points per 1,000 cycles is below %0d", rate, 125 * LANES));
    end_tile("workload tile");
  endtask

  // Every lane is a copy of the others. With the block idle, the time from the last beat to the first export beat
  // cannot depend on the lane that carries the points, as long as no two requests meet at a bank.
  task automatic check_same_drain(longint drain [$], string what);
    $display("%s: %0d cycles from the last beat to the first export beat, over %0d tiles", what, drain[0],
             drain.size());
    foreach (drain[index])
      if (drain[index] != drain[0])
        fail($sformatf("%s: tile %0d took %0d cycles from the last beat to export, tile 0 took %0d", what, index,
                       drain[index], drain[0]));
  endtask

  task automatic lane_latency();
    longint drain [$];
    int pad = (LANES - 56 % LANES) % LANES;
    name_tile("lane latency");

    // One point a tile, so consecutive tiles pass through every lane in turn.
    for (int tile = 0; tile < 2 * LANES; tile++) begin
      push_point(1000, 3000, 200, 1);
      wait_exported("single point tile");
      drain.push_back(drain_cycles);
    end
    check_same_drain(drain, "one point, first slot");

    // Grow node 0 down to a depth-8 leaf at the origin, then send two points there with LANES - 1 shallow points
    // between them. The second deep point joins the first in its lane, takes the lane's second slot, and ends
    // last. Each tile takes 1 more than a multiple of LANES points, so the lane moves on by one every tile.
    drain.delete();
    for (int tile = 0; tile < LANES; tile++) begin
      for (int level = 1; level <= 7; level++) begin
        push_corners(0, 0, 0, 4096 >> level);
        wait_sent("deep path growth");
        expect_free_blocks(127 - level, $sformatf("deep path growth, level %0d", level));
      end
      repeat (pad)
        push_point(3000, 100, 3000);
      push_point(5, 5, 5);
      repeat (LANES - 1)
        push_point(3000, 3000, 3000);
      push_point(5, 5, 5, 1);
      wait_exported("two deep points in one lane");
      drain.push_back(drain_cycles);
    end
    check_same_drain(drain, "two deep points in one lane, second slot");
  endtask

  // both request ports of each lane

  // Octants of levels 1 to 7 of the deep path. Deep points end at leaves 0 to 3 of the depth-8 block.
  localparam int PORT_PATH [7] = '{0, 1, 2, 3, 0, 1, 2};

  // For each slot s of a lane: the depth and the last octant of the short point X that holds slot s while the
  // lane's other slots fill, and the non-point beats before the lane's second, third and fourth points and before
  // D, in the tile where D waits beside an older point and in the tile where it waits alone.
  localparam int PORT_X_DEPTH [4] = '{6, 4, 2, 1};
  localparam int PORT_X_OCTANT [4] = '{2, 0, 0, 2};
  localparam int PORT_GAPS_PAIR [4][4] = '{'{0, 0, 0, 0}, '{0, 1, 0, 1}, '{0, 0, 0, 0}, '{0, 0, 0, 0}};
  localparam int PORT_GAPS_ALONE [4][4] = '{'{0, 1, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 2}, '{1, 0, 0, 1}};

  function automatic int port_path_coord(int levels, int axis);
    int coord = 0;
    for (int level = 1; level <= levels; level++)
      coord += ((PORT_PATH[level-1] >> axis) & 1) << (12 - level);
    return coord;
  endfunction

  // a point at the centre of the child octant of the path's node at depth - 1, so a leaf at that depth
  function automatic logic [63:0] port_beat(int depth, int octant, bit last);
    int size = 4096 >> depth;
    return point_beat(port_path_coord(depth - 1, 0) + (((octant >> 0) & 1) ? size : 0) + size / 2,
                      port_path_coord(depth - 1, 1) + (((octant >> 1) & 1) ? size : 0) + size / 2,
                      port_path_coord(depth - 1, 2) + (((octant >> 2) & 1) ? size : 0) + size / 2, last);
  endfunction

  // A filler ends at a level-1 leaf among nodes 4 to 7, whose pointer banks no other point of the burst reads.
  function automatic logic [63:0] port_filler_beat(int index);
    int octant = 4 + index % 4;
    return point_beat((octant & 1) * 2048 + 1000 + index, ((octant >> 1) & 1) * 2048 + 1000, 3000 + index);
  endfunction

  // One tile: grow the deep path to a depth-8 block, then pad fillers and a burst of 21 points in which points 0, 5,
  // 10, 15 and 20 share one lane. Of the lane's first four points, number slot is the short point X and the other
  // three are deep, and its fifth point is the deep point D, the last beat. The first four take slots 0 to 3 in
  // turn, and X leaves its slot before D arrives while the other three still hold theirs, so D takes X's slot.
  // Non-point beats set the cycles between the lane's points. Returns the cycles from the last beat to the first
  // export beat.
  task automatic port_tile(int pad, int slot, bit pair, output longint drain);
    int filler = 0;
    int leaf = 0;
    for (int level = 1; level <= 7; level++) begin
      push_corners(port_path_coord(level, 0), port_path_coord(level, 1), port_path_coord(level, 2), 4096 >> level);
      wait_sent("lane ports growth");
      expect_free_blocks(127 - level, $sformatf("lane ports growth, level %0d", level));
    end
    repeat (pad)
      queue_beat(port_filler_beat(filler++));
    for (int index = 0; index < 5; index++) begin
      if (index > 0)
        repeat (pair ? PORT_GAPS_PAIR[slot][index-1] : PORT_GAPS_ALONE[slot][index-1])
          queue_beat(64'h0);
      if (index == slot)
        queue_beat(port_beat(PORT_X_DEPTH[slot], PORT_X_OCTANT[slot], 0));
      else
        queue_beat(port_beat(8, leaf++, index == 4));
      if (index < 4)
        repeat (LANES - 1)
          queue_beat(port_filler_beat(filler++));
    end
    wait_exported("lane ports tile");
    drain = drain_cycles;
  endtask

  // By the specification (Descent pipeline), a lane offers its two oldest waiting points whose banks differ, one on
  // each request port, and a level takes three cycles when the bank is free. In each pair of tiles, D takes the
  // same slot of the same lane. The gaps are chosen so that in the first tile no other point of the lane waits in
  // a cycle in which D waits, and in the second one older deep point does, in some of them, always on another
  // bank. No more than two points of the lane ever wait in one cycle, and no requester of another lane reads the
  // banks of the lane's points. Both are granted, so every level of D takes three cycles in both tiles, and the two
  // tiles must drain in exactly as many cycles. A lane whose second port cannot offer the point on the other bank
  // holds D back a cycle or more, and its lane bound falls from 4/24 to 1/8 points per cycle (Throughput).
  task automatic test_lane_ports();
    config_t cfg = CONFIG_RESET;
    longint alone;
    longint paired;
    int handed = 0;
    int pad;
    cfg.threshold = 8;
    set_config(cfg, "lane ports set");
    gap_percent = 0;
    ex_ready_percent = 100;
    ex_stall_percent = 0;
    name_tile("lane ports");

    // Every point is handed out while every lane has room, so each one moves the lane pointer on by one. The pad
    // puts the burst of the tiles for lane n of the run in the lane after that of lane n - 1.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        pad = ((lane - handed - 56) % LANES + 2 * LANES) % LANES;
        port_tile(pad, slot, 0, alone);
        handed += 56 + pad + 21;
        pad = ((lane - handed - 56) % LANES + 2 * LANES) % LANES;
        port_tile(pad, slot, 1, paired);
        handed += 56 + pad + 21;
        $display("lane ports, lane %0d of the run, slot %0d: %0d cycles to drain with an older point beside D, %0d with D alone",
                 lane, slot, paired, alone);
        if (paired != alone)
          fail($sformatf("lane ports, lane %0d of the run, slot %0d: %0d cycles to drain with an older point on another bank beside D, %0d with D alone",
                         lane, slot, paired, alone));
      end
    end
  endtask

  // eight corner points of a cube, each repeated copies times
  function automatic void corner_beats(ref logic [63:0] beats [$], input int x0, int y0, int z0, int size,
                                       int copies);
    for (int index = 0; index < 8 * copies; index++)
      beats.push_back(point_beat(x0 + size / 4 + (index[0] ? size / 2 : 0), y0 + size / 4 + (index[1] ? size / 2 : 0),
                                 z0 + size / 4 + (index[2] ? size / 2 : 0)));
  endfunction

  // bank rates: a repeated octant, alternating leaves in one moment bank, a same-leaf run

  task automatic test_bank_rates();
    config_t cfg = CONFIG_RESET;
    int paths [8][6];
    real rate;
    real bound;
    longint cycles;
    longint first;
    longint alternate_start;
    longint alternate_end;
    longint split_cycle;
    bit unsplit_seen;
    logic [31:0] status;
    tile_t tile;
    record_t r;
    int count;
    int inserted;
    logic [63:0] crossing [$];
    int crossing_nodes [4] = '{3, 6, 7, 9};
    int crossing_x [4] = '{2048, 0, 2048, 1024};
    int crossing_y [4] = '{2048, 2048, 2048, 2048};
    int crossing_z [4] = '{0, 2048, 2048, 0};
    int crossing_size [4] = '{2048, 2048, 2048, 1024};
    cfg.threshold = 8;
    set_config(cfg, "repeated octant set");
    lane_latency();

    // one region whose path repeats octant 3 for six levels, leaves avoid octant 3 below it
    name_tile("repeated octant");
    for (int level = 1; level <= 6; level++)
      paths[0][level-1] = 3;
    grow_regions(1, paths, 127);
    count = 1200;
    window_beats.delete();
    for (int index = 0; index < count; index++) begin
      int o7 = random_below(7);
      int o8 = random_below(7);
      o7 = o7 >= 3 ? o7 + 1 : o7;
      o8 = o8 >= 3 ? o8 + 1 : o8;
      window_beats.push_back(point_beat(
          path_coord(paths[0], 0) + (o7[0] ? 32 : 0) + (o8[0] ? 16 : 0) + random_below(16),
          path_coord(paths[0], 1) + (o7[1] ? 32 : 0) + (o8[1] ? 16 : 0) + random_below(16),
          path_coord(paths[0], 2) + (o7[2] ? 32 : 0) + (o8[2] ? 16 : 0) + random_below(16)));
    end
    timed_window(count, "repeated octant window", rate, cycles);
    bound = 1000.0 / 6.0;
    $display("repeated octant: six reads of bank 3 a point, bound %0.1f points per 1,000 cycles", bound);
    // The bound may not be beaten, and a rate far below it would mean that something else limits the region.
    if (rate > bound * 1.03 || rate < bound * 0.75)
      fail($sformatf("repeated octant rate %0.1f is not within 75%% to 103%% of the bank bound %0.1f", rate, bound));

    // alternating leaves 1 and 5 share moment bank 1, and a split of node 2 lands during the run
    cfg.threshold = 16;
    set_config(cfg, "moment bank set");
    end_tile("repeated octant tile");
    tile = open_tile;
    name_tile("moment bank");
    count = 2000;
    window_beats.delete();
    for (int index = 0; index < count; index++) begin
      if (index % 2 == 0)
        window_beats.push_back(point_beat(random_range(2048, 4095), random_below(2048), 700));
      else
        window_beats.push_back(point_beat(random_range(2048, 4095), random_below(2048), 3300));
    end

    // node 2 crosses a quarter of the way in, on its own banks, so its split writes land in the run
    for (int index = 0; index < 16; index++)
      window_beats.insert(500 + index, point_beat(512 + (index[0] ? 1024 : 0), 2560 + (index[1] ? 1024 : 0),
                                                  512 + (index[2] ? 1024 : 0)));
    count += 16;
    first = pt_transfers;
    alternate_start = core_cycle;
    split_cycle = -1;
    unsplit_seen = 0;
    fork
      timed_window(count, "alternating leaves in one bank", rate, cycles);
      begin
        forever begin
          read_core_status(status);
          if (int'(status[14:8]) == 127)
            unsplit_seen = 1;
          if (int'(status[14:8]) == 126) begin
            split_cycle = core_cycle;
            break;
          end
          if (pt_transfers >= first + count)
            break;
        end
      end
    join
    alternate_end = core_cycle;
    if (rate > 525.0 || rate < 450.0)
      fail($sformatf("alternating leaves rate %0.1f is not within 450 to 525 points per 1,000 cycles", rate));
    if (split_cycle < 0 || !unsplit_seen)
      fail("the split of node 2 did not complete during the alternating run");
    else
      $display("split of node 2 seen at cycle %0d, inside the run from %0d to %0d", split_cycle, alternate_start,
               alternate_end);

    // same-leaf run on node 1
    count = 2000;
    window_beats.delete();
    for (int index = 0; index < count; index++)
      window_beats.push_back(point_beat(random_range(2048, 4095), random_below(2048), 700));
    // Above one update every two cycles only if the forwarded hits skip their reads.
    timed_window(count, "same-leaf run", rate, cycles);
    if (rate < 550.0 || rate > 1001.0)
      fail($sformatf("same-leaf rate %0.1f is not within 550 to 1,000 points per 1,000 cycles", rate));

    // Alternate leaves 0 and 4 in moment bank 0 while four splits elsewhere write their zero rows into every bank.
    // Both leaves are level-1 nodes, so their sums are checked exactly.
    count = 2000;
    window_beats.delete();
    for (int index = 0; index < count; index++)
      window_beats.push_back(point_beat(random_below(2048), random_below(2048), index % 2 == 0 ? 700 : 3300));
    inserted = 0;
    for (int split = 0; split < 4; split++) begin
      crossing.delete();
      corner_beats(crossing, crossing_x[split], crossing_y[split], crossing_z[split], crossing_size[split], 2);
      foreach (crossing[index])
        window_beats.insert(300 + 400 * split + inserted + index, crossing[index]);
      inserted += crossing.size();
    end
    timed_window(count + inserted, "alternating leaves in bank 0 with four splits", rate, cycles);
    rate = 1000.0 * count / cycles;
    $display("bank 0 alone: %0d points in %0d cycles, %0.1f points per 1,000 cycles", count, cycles, rate);
    if (rate > 525.0 || rate < 450.0)
      fail($sformatf("alternating leaves rate in bank 0 %0.1f is not within 450 to 525 points per 1,000 cycles",
                     rate));
    end_tile("moment bank tile");

    r = find_record(tile, 2);
    if (!r.found || !r.internal)
      fail("node 2 did not split");
    r = find_record(tile, 1);
    if (!r.found || r.internal || !r.analyzed)
      fail("node 1 should be an analyzed leaf");
    r = find_record(tile, 5);
    if (!r.found || r.internal || !r.analyzed)
      fail("node 5 should be an analyzed leaf");
    foreach (crossing_nodes[split]) begin
      r = find_record(tile, crossing_nodes[split]);
      if (!r.found || !r.internal)
        fail($sformatf("node %0d did not split during the bank 0 run", crossing_nodes[split]));
    end
    for (int node = 0; node <= 4; node += 4) begin
      r = find_record(tile, node);
      if (!r.found || r.internal || !r.analyzed || r.count < 1000)
        fail($sformatf("node %0d should be an analyzed leaf with the bank 0 run", node));
    end
  endtask

  // saturation and identical points

  task automatic test_saturation();
    config_t cfg = CONFIG_RESET;
    tile_t tile;
    record_t r;
    real rate;
    longint cycles;
    int count = 65540;
    set_config(cfg, "saturation set");
    tile = open_tile;
    name_tile("saturation");

    // 200 identical points on node 0 cross the threshold with no spread
    for (int index = 0; index < 200; index++)
      push_point(100, 200, 300);
    wait_sent("identical points");

    // 65,540 identical points on node 7 at the top of the range
    window_beats.delete();
    for (int index = 0; index < count; index++)
      window_beats.push_back(point_beat(4095, 4095, 4095));
    timed_window(count, "one leaf to saturation", rate, cycles);
    end_tile("saturation tile");

    r = find_record(tile, 7);
    if (!r.found || r.count != 16'hffff || !r.saturated || r.internal || !r.analyzed)
      fail($sformatf("node 7: found %0b count %0d saturated %0b internal %0b analyzed %0b", r.found, r.count,
                     r.saturated, r.internal, r.analyzed));
    if (r.sx != 28'(65535 * 4095) || r.sy != 28'(65535 * 4095) || r.sz != 28'(65535 * 4095))
      fail($sformatf("node 7 first moments %0d %0d %0d", r.sx, r.sy, r.sz));
    if (r.xx != 40'(64'd65535 * 4095 * 4095) || r.yz != 40'(64'd65535 * 4095 * 4095))
      fail($sformatf("node 7 second moments %0d %0d", r.xx, r.yz));
    if (r.lambda_max != 0 || r.lambda_mid != 0 || r.lambda_min != 0)
      fail("node 7 has eigenvalues with no spread");
    if (tile.sat_drops != 5)
      fail($sformatf("%0d saturation drops, expected 5", tile.sat_drops));
    r = find_record(tile, 0);
    if (!r.found || r.count != 200 || r.internal || !r.analyzed || r.lambda_max != 0)
      fail("node 0 with identical points should be an analyzed leaf without eigenvalues");

    // the next tile starts from zero
    tile = open_tile;
    name_tile("after saturation");
    for (int index = 0; index < 10; index++)
      push_point(4095, 4095, 4095);
    end_tile("tile after saturation");
    r = find_record(tile, 7);
    if (!r.found || r.count != 10)
      fail("node 7 did not start from zero in the next tile");
  endtask

  // origin of a level-3 cube, with block b + 1 known to be the child of node b at levels 1 and 2
  function automatic int level3_coord(int node, int axis);
    int parent = node / 8 - 1;
    int octant1 = parent / 8 - 1;
    int octant2 = parent % 8;
    int octant3 = node % 8;
    return ((octant1 >> axis) & 1) * 2048 + ((octant2 >> axis) & 1) * 1024 + ((octant3 >> axis) & 1) * 512;
  endfunction

  // The eigen path takes pending nodes in ascending order from the last node taken, and wraps. Nodes 447, 416 and
  // 448 (words 13 and 14 of the pending vector) cross in that order, the last two while node 447 is analyzed.
  task automatic search_order();
    tile_t tile;
    record_t r;
    int order [3] = '{447, 448, 416};
    logic [31:0] status;
    tile = open_tile;
    name_tile("search order");

    // Grow levels 1 and 2 one node after another, so that node n takes block n + 1.
    for (int node = 0; node < 56; node++) begin
      int size = node < 8 ? 2048 : 1024;
      int octant1 = node < 8 ? node : node / 8 - 1;
      int octant2 = node % 8;
      int x0 = (octant1 & 1) * 2048 + (node < 8 ? 0 : (octant2 & 1) * 1024);
      int y0 = ((octant1 >> 1) & 1) * 2048 + (node < 8 ? 0 : ((octant2 >> 1) & 1) * 1024);
      int z0 = ((octant1 >> 2) & 1) * 2048 + (node < 8 ? 0 : ((octant2 >> 2) & 1) * 1024);
      push_corners(x0, y0, z0, size);
      wait_sent("ordered growth");
      repeat (30)
        @(posedge clk_core);
      if (node == 7)
        expect_free_blocks(119, "ordered growth, level 1");
    end
    expect_free_blocks(71, "ordered growth, level 2");

    // seven points in each of the three level-3 nodes
    foreach (order[index])
      for (int o = 0; o < 7; o++)
        push_point(level3_coord(order[index], 0) + 128 + (o[0] ? 256 : 0),
                   level3_coord(order[index], 1) + 128 + (o[1] ? 256 : 0),
                   level3_coord(order[index], 2) + 128 + (o[2] ? 256 : 0));
    wait_sent("search order fill");
    wait_quiescent("search order fill", status);

    // Node 447 crosses first and is taken. An analysis takes several hundred cycles, so 448 and 416 are both
    // pending when it ends.
    push_point(level3_coord(447, 0) + 384, level3_coord(447, 1) + 384, level3_coord(447, 2) + 384);
    wait_sent("first crossing");
    repeat (80)
      @(posedge clk_core);
    push_point(level3_coord(416, 0) + 384, level3_coord(416, 1) + 384, level3_coord(416, 2) + 384);
    push_point(level3_coord(448, 0) + 384, level3_coord(448, 1) + 384, level3_coord(448, 2) + 384);
    wait_sent("later crossings");
    expect_free_blocks(68, "search order splits");
    end_tile("search order tile");

    for (int node = 0; node < 56; node++) begin
      r = find_record(tile, node);
      if (!r.found || !r.internal || int'(r.child) != node + 1)
        fail($sformatf("ordered growth: node %0d has child block %0d, expected %0d", node, r.child, node + 1));
    end
    foreach (order[index]) begin
      r = find_record(tile, order[index]);
      if (!r.found || !r.internal || int'(r.child) != 57 + index)
        fail($sformatf("search order: node %0d has child block %0d, expected %0d for analysis %0d of the three",
                       order[index], r.child, 57 + index, index + 1));
    end
  endtask

  // bursts of threshold crossings and back-to-back tiles

  task automatic test_crossings();
    config_t cfg = CONFIG_RESET;
    tile_t tile;
    record_t r;
    cfg.threshold = 8;
    set_config(cfg, "crossing set");

    // level 1, then all 64 level-2 leaves at once, then 128 level-3 leaves until the free list runs out
    tile = open_tile;
    name_tile("crossing burst");
    for (int o = 0; o < 8; o++)
      push_corners(o[0] * 2048, o[1] * 2048, o[2] * 2048, 2048);
    wait_sent("level 1");
    expect_free_blocks(119, "level 1 split");
    for (int copy = 0; copy < 8; copy++)
      for (int leaf = 0; leaf < 64; leaf++)
        push_point(leaf[0] * 2048 + leaf[3] * 1024 + 512 + (copy[0] ? 256 : -256),
                   leaf[1] * 2048 + leaf[4] * 1024 + 512 + (copy[1] ? 256 : -256),
                   leaf[2] * 2048 + leaf[5] * 1024 + 512 + (copy[2] ? 256 : -256));
    wait_sent("level 2 burst");
    expect_free_blocks(55, "64 crossings at level 2");
    for (int copy = 0; copy < 8; copy++)
      for (int leaf = 0; leaf < 128; leaf++)
        push_point(leaf[0] * 2048 + leaf[3] * 1024 + leaf[6] * 512 + 256 + (copy[0] ? 128 : -128),
                   leaf[1] * 2048 + leaf[4] * 1024 + 256 + (copy[1] ? 128 : -128),
                   leaf[2] * 2048 + leaf[5] * 1024 + 256 + (copy[2] ? 128 : -128));
    wait_sent("level 3 burst");
    expect_free_blocks(0, "128 crossings at level 3");
    if (status_seen[4:3] != 2'b11)
      fail("the status word never showed an analysis busy and a node pending during the bursts");
    end_tile("crossing burst tile");
    if (tile.splits != 127 || tile.refusals != 73 || tile.full_refusals != 73 || tile.pending != 0)
      fail($sformatf("burst tile: %0d splits, %0d refusals, %0d without a block, %0d pending, expected 127, 73, 73, 0",
                     tile.splits, tile.refusals, tile.full_refusals, tile.pending));

    // 64 crossings that end with the tile
    tile = open_tile;
    name_tile("crossings at tile end");
    for (int o = 0; o < 8; o++)
      push_corners(o[0] * 2048, o[1] * 2048, o[2] * 2048, 2048);
    wait_sent("level 1 again");
    expect_free_blocks(119, "level 1 split again");
    for (int copy = 0; copy < 8; copy++)
      for (int leaf = 0; leaf < 64; leaf++)
        push_point(leaf[0] * 2048 + leaf[3] * 1024 + 512 + (copy[0] ? 256 : -256),
                   leaf[1] * 2048 + leaf[4] * 1024 + 512 + (copy[1] ? 256 : -256),
                   leaf[2] * 2048 + leaf[5] * 1024 + 512 + (copy[2] ? 256 : -256), copy == 7 && leaf == 63);
    wait_exported("crossings at tile end");
    if (tile.pending == 0)
      fail("no node was left pending when the tile ended on a burst of crossings");

    // back-to-back tiles whose crossing comes 0 to 7 beats before the last beat
    for (int after = 0; after < 8; after++) begin
      push_corners(100, 100, 100, 1024);
      for (int extra = 0; extra < after; extra++)
        push_point(400 + extra, 400, 400);
      mark_last();
    end
    name_tile("back-to-back");
    wait_exported("back-to-back tiles");
    for (int index = all_tiles.size() - 9; index < all_tiles.size() - 1; index++) begin
      r = find_record(all_tiles[index], 0);
      if (!r.found || !(r.analyzed || r.pending))
        fail($sformatf("back-to-back tile %0d: node 0 should be analyzed or pending", index));
    end

    search_order();
  endtask

  // resets

  task automatic start_traffic(int points);
    logic [63:0] beats [$];
    random_points(held_cfg, points, beats);
    foreach (beats[index])
      queue_beat(beats[index]);
  endtask

  // back-to-back write and read of one register, the read in the write's data phase
  task automatic ahb_write_read(input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = addr;
    @(negedge hclk);
    hwrite = 1'b0;
    hwdata = wdata;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    rdata = hrdata;
    @(negedge hclk);
    ahb_busy = 0;
  endtask

  task automatic test_registers();
    logic [31:0] data;
    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_register(12'h028, 32'hffff_ffff, 32'h0, "unmapped read");
    expect_register(12'hffc, 32'hffff_ffff, 32'h0, "unmapped read");
    ahb_write(12'h100, 32'hffff_ffff);
    expect_register(12'h100, 32'hffff_ffff, 32'h0, "unmapped write");
    ahb_write_read(REG_SHIFT, 32'hffff_fff5, data);
    if (data !== 32'h5)
      fail($sformatf("SHIFT read right after its write gives %08h", data));
    ahb_write_read(REG_RATIO, 32'h1234_5687, data);
    if (data !== 32'h87)
      fail($sformatf("RATIO read right after its write gives %08h", data));
    ahb_write(REG_ORIGIN_X, 32'hdead_8001);
    expect_register(REG_ORIGIN_X, 32'hffff_ffff, 32'h8001, "ORIGIN_X unused bits");
    ahb_write(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    staged_cfg.shift = 4'h5;
    staged_cfg.ratio = 8'h87;
    staged_cfg.origin_x = 16'h8001;
    $display("register map checked");
  endtask

  task automatic test_resets();
    real offset;
    logic [31:0] data;
    tile_t tile;
    test_registers();
    scan_noise = 1;
    gap_percent = 20;
    ex_ready_percent = 60;

    // Core reset alone in mid-traffic, with a beat of the tile held on the port through it. Ingest takes the beat
    // when it opens and discards it, because it does not carry bit 50.
    set_config(origin_set(1), "far set");
    name_tile("reset traffic");
    start_traffic(800);
    repeat (random_range(300, 900))
      @(posedge clk_core);
    pt_queue.delete();

    // Present the beat only once pt_ready has fallen, so that it waits on the port for the whole reset.
    fork
      core_reset(MIN_RESET_NS);
      begin
        wait (core_reset_age >= RESET_GRACE);
        queue_beat(point_beat(4200, 4300, 4400));
      end
    join
    wait_sent("first beat after core reset");
    if (pt_transfers == release_transfers)
      fail("no beat was taken after the core reset");
    else
      $display("core reset in mid-traffic: the held beat was taken %0d cycles after release",
               first_beat_cycle - release_cycle);
    tile = open_tile;
    probe(1, "after core reset in mid-traffic");
    if (tile.accepted != FAR_POINTS)
      fail($sformatf("the tile after the core reset counts %0d points, so the held beat was not discarded",
                     tile.accepted));
    expect_sticky(1, "core reset in mid-traffic");
    expect_staging(origin_set(1), "staging after core reset");

    // AHB reset alone in mid-traffic: the tile goes on, the next one takes the reset values
    start_traffic(600);
    repeat (random_range(100, 300))
      @(posedge clk_core);
    ahb_reset(8, 1, 32'd48);
    wait_send_done("resend after hresetn");
    config_arrived(CONFIG_RESET);
    expect_register(REG_THRESHOLD, 32'h0000_ffff, 32'd48, "write in the first cycle after hresetn");
    expect_register(REG_ORIGIN_X, 32'h0000_ffff, 32'd0, "origin after hresetn");
    expect_register(REG_RATIO, 32'h0000_00ff, 32'h40, "ratio after hresetn");
    expect_sticky(0, "hresetn alone");
    wait_sent("traffic through hresetn");
    end_tile("tile through hresetn");
    probe(0, "after hresetn in mid-traffic");

    // AHB reset with a read in its first cycle
    ahb_reset(8, 2);
    wait_send_done("resend after second hresetn");
    config_arrived(CONFIG_RESET);

    // both resets at their minimum length from random states
    for (int round = 0; round < 3; round++) begin
      set_config(origin_set(1), "far set");
      start_traffic(400);
      repeat (random_range(50, 600))
        @(posedge clk_core);
      pt_queue.delete();
      offset = random_range(-12000, 12000) / 1000.0;
      fork
        begin
          if (offset > 0)
            #(offset * 1ns);
          core_reset(MIN_RESET_NS);
        end
        begin
          if (offset < 0)
            #(-offset * 1ns);
          ahb_reset(8);
        end
      join
      wait_send_done("resend after both resets");
      config_arrived(staged_cfg);
      $display("both resets, core %0.3f ns after hresetn", offset);
      probe(0, $sformatf("after both resets, round %0d", round));
      expect_sticky(2, "both resets");
    end

    // core reset alone at its minimum length from random states, sometimes during export
    for (int round = 0; round < 3; round++) begin
      set_config(origin_set(round % 2), "set before core reset");
      start_traffic(300);
      if (round == 2)
        push_last();
      repeat (random_range(100, 500))
        @(posedge clk_core);
      pt_queue.delete();
      core_reset(MIN_RESET_NS);
      probe(round % 2, $sformatf("after core reset, round %0d", round));
      expect_sticky(1, "core reset at minimum length");
    end

    // core reset in mid-export with the stream stalled
    start_traffic(300);
    push_last();
    wait_sent("export to cut");
    ex_ready_percent = 0;
    read_core_status(data);
    if (data[2:0] != 3'b100)
      fail($sformatf("status word %08h during a stalled export", data));
    ex_ready_percent = 40;
    begin
      longint start = core_cycle;
      while (packet.size() < 13 && core_cycle - start < 200000)
        @(posedge clk_core);
      if (packet.size() < 13)
        fail("export did not reach its fourth record");
    end
    core_reset(MIN_RESET_NS);
    probe(0, "after core reset in mid-export");
    expect_sticky(1, "core reset in mid-export");
  endtask

  // resets and tile starts against the configuration handshake

  task automatic test_handshake();
    logic [31:0] data;
    int send_hclk;
    int sweep;
    int old_used = 0;
    int new_used = 0;
    longint last_old = -1;
    longint first_new = -1;
    bit far = 1;
    tile_t middle;
    tile_t after;

    // measure one send
    write_staging(origin_set(1));
    arriving_cfg.push_back(staged_cfg);
    ahb_write(REG_COMMIT, 32'h1);
    send_hclk = 0;
    forever begin
      ahb_read(REG_COMMIT, data);
      send_hclk += 3;
      if (!data[0] || send_hclk > 3000)
        break;
    end
    config_arrived(staged_cfg);
    sweep = (send_hclk * 8 + 2) / 3 + 12;
    $display("a configuration send takes about %0d hclk cycles, core resets swept over %0d cycles", send_hclk, sweep);

    // core reset in each core cycle of a send
    for (int offset = 0; offset < sweep; offset++) begin
      far = !far;
      write_staging(origin_set(far));
      arriving_cfg.push_back(staged_cfg);
      ahb_write(REG_COMMIT, 32'h1);
      repeat (offset)
        @(posedge clk_core);
      core_reset(MIN_RESET_NS);
      probe(far, $sformatf("core reset %0d cycles into a send", offset));
    end
    expect_sticky(1, "core resets during sends");

    // AHB reset in each hclk cycle of a send
    for (int offset = 0; offset < send_hclk + 4; offset++) begin
      write_staging(origin_set(1));
      arriving_cfg.push_back(staged_cfg);
      ahb_write(REG_COMMIT, 32'h1);
      repeat (offset)
        @(posedge hclk);
      ahb_reset(8);
      wait_send_done("resend after hresetn");
      config_arrived(CONFIG_RESET);
      probe(0, $sformatf("hresetn %0d cycles into a send", offset));
    end

    // Commit against the first beat of a tile. Each step starts the COMMIT write 4 hclk cycles (about 11 clk_core
    // cycles) in, and sends the first beat of a probe tile 0 to 3 x (send + 8) clk_core cycles in. A tile whose
    // first beat was taken before the write runs on the old set, the tile sent after COMMIT [0] reads 0 runs on the
    // new one, and a tile in between runs on either one alone.
    far = held_cfg == origin_set(1);
    for (int delay = 0; delay <= 3 * (send_hclk + 8); delay++) begin
      bit previous = far;
      longint commit_cycle;
      longint offset;
      far = !far;
      write_staging(origin_set(far));
      wait_ingest_open("commit sweep");
      middle = open_tile;
      expect_sets(middle, origin_set(previous), origin_set(far));
      @(negedge hclk);
      fork
        begin
          logic [31:0] unused;
          repeat (4)
            @(negedge hclk);
          commit_cycle = core_cycle;
          ahb_access(1'b1, REG_COMMIT, 32'h1, unused, 1'b1);
        end
        begin
          repeat (delay)
            @(posedge clk_core);
          push_probe_tile();
          wait_started(middle, "commit sweep");
        end
      join
      wait_sent("probe tile at the commit");
      after = open_tile;
      wait_send_done("commit at the first beat");
      config_arrived(staged_cfg);
      expect_sets(after, origin_set(far), origin_set(previous));
      push_probe_tile();
      wait_exported("tiles around the commit");
      offset = middle.first_cycle - commit_cycle;
      if (after.chosen != 0)
        fail($sformatf("%s %0d cycles from the COMMIT write: the tile sent after COMMIT [0] read 0 ran on the old set",
                       "first beat", offset));
      if (offset <= 0) begin
        if (middle.chosen != 0)
          fail($sformatf("first beat taken %0d cycles before the COMMIT write, and the tile ran on the new set",
                         -offset));
      end else if (middle.chosen == 0) begin
        old_used++;
        last_old = offset;
      end else begin
        new_used++;
        if (first_new < 0)
          first_new = offset;
      end
    end
    $display("first beats after the COMMIT write: %0d tiles kept the old set, up to %0d cycles after it, %s",
             old_used, last_old, $sformatf("and %0d took the new one, from %0d cycles", new_used, first_new));
    if (old_used == 0 || new_used == 0)
      fail("the commit sweep did not straddle the moment the set arrives");
  endtask

  // two leaves of moment bank 0 that cross together

  // Points that a leaf crossing the threshold in a busy bank may take beyond T. Each analysis is budgeted at
  // ANALYSIS_CYCLES, and IN_FLIGHT covers the points taken but not yet added when the node crosses.
  localparam int ANALYSIS_CYCLES = 700;
  localparam int IN_FLIGHT = 64;

  task automatic test_bank_pair();
    config_t cfg = CONFIG_RESET;
    tile_t tile;
    record_t r;
    real rate;
    longint cycles;
    int count = 4000;
    int bound;
    cfg.threshold = 64;
    set_config(cfg, "bank pair set");
    tile = open_tile;
    name_tile("bank pair");

    // nodes 0 and 4, rows 0 and 1 of moment bank 0, in alternation from the first beat
    window_beats.delete();
    for (int index = 0; index < count; index++)
      window_beats.push_back(point_beat(random_below(2048), random_below(2048),
                                        random_below(2048) + (index % 2) * 2048));
    timed_window(count, "nodes 0 and 4 in alternation", rate, cycles);
    end_tile("bank pair tile");

    // Each node takes at most half the beats, and may wait for the other's analysis before its own.
    bound = int'(cfg.threshold) + IN_FLIGHT + ANALYSIS_CYCLES;
    for (int node = 0; node <= 4; node += 4) begin
      r = find_record(tile, node);
      if (!r.found || !r.internal || !r.analyzed)
        fail($sformatf("node %0d: found %0b internal %0b analyzed %0b pending %0b, expected a split", node, r.found,
                       r.internal, r.analyzed, r.pending));
      else if (int'(r.count) > bound)
        fail($sformatf("node %0d holds %0d points, more than T + %0d = %0d", node, r.count, bound - cfg.threshold,
                       bound));
      else
        $display("node %0d split holding %0d points, bound %0d", node, r.count, bound);
    end
  endtask

  // an analysis of a row that the hits of its bank never touch

  // A repeated point in child octant bank or bank + 4 of level-1 node bank. Both children have their rows in the
  // moment bank of the node.
  function automatic logic [63:0] guard_point(int bank, bit upper);
    return point_beat(bank[0] * 3072 + 100, bank[1] * 3072 + 100, upper ? 1100 : 100);
  endfunction

  // Node bank (row 0 of its moment bank) splits into block 1, whose nodes 8 + bank and 12 + bank are rows 2 and 3
  // of the same bank. Node bank + 4 is row 1.
  task automatic guard_bank(int bank, int threshold);
    tile_t tile;
    record_t r;
    real rate;
    longint cycles;
    logic [31:0] status;
    logic [63:0] growth [$];
    logic [63:0] crossing [$];
    logic [63:0] child_beats [2][$];
    int children [2];
    int early_beats = 2000;
    int late_beats = 3000;
    int pair_index = 0;
    int crossing_index;
    int total;
    int x0 = bank[0] * 2048;
    int y0 = bank[1] * 2048;
    longint first;
    longint crossing_cycle = -1;
    longint split_cycle = -1;
    longint split_transfers = 0;
    children[0] = 8 + bank;
    children[1] = 12 + bank;
    tile = open_tile;
    name_tile($sformatf("analysis guard, moment bank %0d", bank));

    // split node bank into block 1
    corner_beats(growth, x0, y0, 0, 2048, threshold / 8);
    foreach (growth[index])
      queue_beat(growth[index]);
    wait_sent($sformatf("node %0d growth", bank));
    expect_free_blocks(126, $sformatf("node %0d split", bank));

    // one repeated point each, so the two children are analyzed and never split
    for (int child = 0; child < 2; child++)
      repeat (threshold) begin
        child_beats[child].push_back(guard_point(bank, child[0]));
        queue_beat(guard_point(bank, child[0]));
      end
    wait_sent($sformatf("nodes %0d and %0d", children[0], children[1]));
    expect_free_blocks(126, $sformatf("nodes %0d and %0d analyzed", children[0], children[1]));

    // The children in alternation at full rate. Node bank + 4 takes every fourth beat in the middle until it
    // crosses, and the alternation goes on.
    corner_beats(crossing, x0, y0, 2048, 2048, threshold / 8);
    window_beats.delete();
    for (int index = 0; index < early_beats; index++)
      window_beats.push_back(guard_point(bank, pair_index++ % 2));
    foreach (crossing[index]) begin
      window_beats.push_back(crossing[index]);
      repeat (3)
        window_beats.push_back(guard_point(bank, pair_index++ % 2));
    end
    crossing_index = early_beats + 4 * (crossing.size() - 1);
    for (int index = 0; index < late_beats; index++)
      window_beats.push_back(guard_point(bank, pair_index++ % 2));
    for (int index = 0; index < pair_index; index++)
      child_beats[index % 2].push_back(guard_point(bank, index % 2));
    total = window_beats.size();
    first = pt_transfers;
    fork
      timed_window(total, $sformatf("nodes %0d and %0d in alternation", children[0], children[1]), rate, cycles);
      begin
        wait_transfers(first + crossing_index + 1, $sformatf("node %0d crossing", bank + 4));
        crossing_cycle = last_transfer_cycle;
        while (pt_transfers < first + total) begin
          read_core_status(status);
          if (int'(status[14:8]) == 125) begin
            split_cycle = core_cycle;
            split_transfers = pt_transfers - first;
            break;
          end
        end
      end
    join
    end_tile($sformatf("analysis guard tile, moment bank %0d", bank));

    if (split_cycle < 0)
      fail($sformatf("node %0d did not split in the %0d beats after its crossing", bank + 4,
                     total - crossing_index - 1));
    else
      $display("node %0d split seen %0d cycles after its crossing beat, %0d beats before the end", bank + 4,
               split_cycle - crossing_cycle, total - split_transfers);

    // Every point of these nodes is known, so all ten sums must match.
    r = find_record(tile, bank);
    if (!r.found || !r.internal || int'(r.child) != 1)
      fail($sformatf("node %0d: found %0b internal %0b child %0d, expected a split into block 1", bank, r.found,
                     r.internal, r.child));
    else
      check_record_sums($sformatf("node %0d", bank), r, growth, tile.cfg[tile.chosen]);
    r = find_record(tile, bank + 4);
    if (!r.found || !r.internal || !r.analyzed || int'(r.count) != threshold)
      fail($sformatf("node %0d: found %0b count %0d internal %0b analyzed %0b pending %0b, expected a split at %0d",
                     bank + 4, r.found, r.count, r.internal, r.analyzed, r.pending, threshold));
    else
      check_record_sums($sformatf("node %0d", bank + 4), r, crossing, tile.cfg[tile.chosen]);
    for (int child = 0; child < 2; child++) begin
      r = find_record(tile, children[child]);
      if (!r.found || r.internal || !r.analyzed || r.lambda_max != 0)
        fail($sformatf("node %0d should be an analyzed leaf without eigenvalues", children[child]));
      if (r.found && int'(r.count) != child_beats[child].size())
        fail($sformatf("node %0d holds %0d points, %0d were sent to it", children[child], r.count,
                       child_beats[child].size()));
      else if (r.found)
        check_record_sums($sformatf("node %0d", children[child]), r, child_beats[child], tile.cfg[tile.chosen]);
    end
  endtask

  // the same analysis wait on each moment bank in turn
  task automatic test_analysis_guard();
    config_t cfg = CONFIG_RESET;
    cfg.threshold = 64;
    set_config(cfg, "analysis guard set");
    for (int bank = 0; bank < 4; bank++)
      guard_bank(bank, int'(cfg.threshold));
  endtask

  // tile start and configuration

  task automatic test_tile_start();
    logic [31:0] status;
    tile_t tile;

    // After power-up ingest opens on the reset set, and no tile runs until a first beat.
    if (tiles_opened != 1 || core_resets != 0) begin
      fail("test tile_start must come first in the run, straight after power-up");
      return;
    end
    name_tile("commit after power-up");
    wait_ingest_open("ingest after power-up");
    read_core_status(status);
    if (status[5] !== 1'b1 || status[1] !== 1'b1 || status[2] !== 1'b0 || status[31:16] !== 16'd0)
      fail($sformatf("status word %08h after power-up, expected running with a set and no tile exported", status));

    // a set committed before the first beat applies to the first tile
    write_staging(origin_set(1));
    commit("far set after power-up");
    probe(1, "first tile after a commit at power-up");

    // a set committed while tile N runs applies to tile N + 1 only
    tile = open_tile;
    name_tile("tile N");
    expect_sets(tile, origin_set(1), origin_set(0));
    push_probe_near();
    push_probe_far(FAR_POINTS / 2);
    wait_started(tile, "tile N");
    write_staging(origin_set(0));
    commit("near set during tile N");
    push_probe_far(FAR_POINTS - FAR_POINTS / 2);
    push_last();
    wait_exported("tile N");
    check_set(tile, 1, "tile N, with the next set committed while it ran");
    name_tile("tile N + 1");
    probe(0, "tile N + 1");

    // a set committed between tiles applies to the next one
    wait_ingest_open("ingest after tile N + 1");
    write_staging(origin_set(1));
    commit("far set between tiles");
    name_tile("commit between tiles");
    probe(1, "tile after a commit between tiles");

    // tiles of one beat, bits 50 and 49 together, with and without a point
    tile = open_tile;
    name_tile("one beat");
    push_last();
    wait_exported("empty tile of one beat");
    if (tile.packet.size() != 1)
      fail($sformatf("a tile of one beat without a point exported %0d beats, expected the trailer alone",
                     tile.packet.size()));
    tile = open_tile;
    push_point(5000, 5000, 5000, 1);
    wait_exported("tile of one point");
    if (tile.records != 1 || tile.accepted != 1)
      fail($sformatf("a tile of one point exported %0d records with %0d points", tile.records, tile.accepted));
  endtask

  // a source that keeps streaming through a core reset

  task automatic test_reset_discard();
    tile_t following;
    longint first;
    longint discarded;
    int points = 10000;
    int next_points = 500;
    int delays [4] = '{0, 3, 40, -1};
    gap_percent = 0;
    ex_ready_percent = 100;
    set_config(CONFIG_RESET, "reset set");
    name_tile("interrupted");

    // A 10,000-point tile and the next one queued behind it. The reset comes after 6,000 beats, and the source goes
    // on with beats 6,001 to 10,000, which carry no bit 50.
    for (int index = 0; index < points; index++)
      push_point(random_below(4096), random_below(4096), random_below(4096), index == points - 1);
    for (int index = 0; index < next_points; index++)
      push_point(random_below(2048), random_below(2048), random_below(2048), index == next_points - 1);
    first = pt_transfers;
    wait_transfers(first + 6000, "interrupted tile");
    core_reset(MIN_RESET_NS);
    discarded = discarded_beats;
    following = open_tile;
    name_tile("following");
    wait_exported("tile after the interrupted one");
    $display("core reset after %0d beats: %0d beats discarded after release", release_transfers - first,
             discarded_beats - discarded);
    if (tiles_since_reset != 1 || !following.exported)
      fail($sformatf("%0d tiles exported after the reset, expected the following tile alone", tiles_since_reset));
    else if (following.accepted != next_points || following.beats.size() != next_points)
      fail($sformatf("the tile after the reset counts %0d points and took %0d beats, expected %0d", following.accepted,
                     following.beats.size(), next_points));
    expect_sticky(1, "core reset in a streaming tile");

    // A core reset just after the last beat of a tile, then before and during its export. The next tile is queued
    // behind it and must be taken whole.
    foreach (delays[round]) begin
      tile_t cut = open_tile;
      longint start;
      name_tile("cut after its last beat");
      for (int index = 0; index < 300; index++)
        push_point(random_below(4096), random_below(4096), random_below(4096), index == 299);
      for (int index = 0; index < 200; index++)
        push_point(random_below(4096), random_below(4096), random_below(4096), index == 199);
      start = core_cycle;
      while (open_tile == cut) begin
        @(posedge clk_core);
        if (core_cycle - start > 100000) begin
          fail("the tile to cut never took its last beat");
          finish_bench();
        end
      end
      if (delays[round] >= 0) begin
        repeat (delays[round])
          @(posedge clk_core);
      end else begin
        ex_ready_percent = 30;
        while (packet.size() < 5 && core_cycle - start < 200000)
          @(posedge clk_core);
        if (packet.size() < 5)
          fail("the export to cut never began");
      end
      core_reset(MIN_RESET_NS);
      following = open_tile;
      name_tile($sformatf("after a reset %s", delays[round] >= 0 ? $sformatf("%0d cycles after the last beat",
                delays[round]) : "in the export"));
      wait_exported("tile after the cut one");
      ex_ready_percent = 100;
      if (tiles_since_reset != 1 || !following.exported || following.accepted != 200 || following.beats.size() != 200)
        fail($sformatf("%s: %0d tiles exported, the next tile counts %0d points of 200", following.label,
                       tiles_since_reset, following.accepted));
      expect_sticky(1, "core reset after the last beat");
    end
  endtask

  // the set of the first tile taken as ingest opens after each reset

  // Wait for pt_ready to rise with the first beat of the tile already on the port. That beat must be taken in the
  // first cycle of pt_ready, so that the tile starts exactly when ingest opens.
  task automatic expect_taken_at_open(tile_t tile, string what, output longint open_cycle);
    longint start = core_cycle;
    forever begin
      @(negedge clk_core);
      if (pt_ready === 1'b1)
        break;
      if (core_cycle - start > 20000) begin
        fail($sformatf("%s: pt_ready still low after 20000 cycles", what));
        finish_bench();
      end
    end
    open_cycle = core_cycle + 1;
    if (pt_valid !== 1'b1 || pt_data[FLAG_FIRST] !== 1'b1)
      fail($sformatf("%s: ingest opened without the first beat of the tile on the port", what));
    @(posedge clk_core);
    if (tile.first_cycle != open_cycle)
      fail($sformatf("%s: ingest opened at cycle %0d, the tile started at %0d", what, open_cycle, tile.first_cycle));
  endtask

  // Queue a probe tile once the core is in reset, so that its first beat waits on the port.
  task automatic probe_in_reset(string what, output longint open_cycle);
    wait (core_reset_age >= RESET_GRACE);
    source_restart();
    push_probe_tile();
    wait (rst_core_n === 1'b1);
    @(posedge clk_core);
    expect_taken_at_open(open_tile, what, open_cycle);
  endtask

  // End a probe tile with its export held by ex_ready, and queue the next probe tile behind it.
  task automatic hold_export(string what, output tile_t waiting);
    tile_t held = open_tile;
    longint start = core_cycle;
    ex_ready_percent = 0;
    push_probe_tile();
    while (open_tile == held || ex_valid !== 1'b1) begin
      @(negedge clk_core);
      if (core_cycle - start > 20000) begin
        fail($sformatf("%s: the export to hold never began", what));
        finish_bench();
      end
    end
    waiting = open_tile;
    push_probe_tile();
  endtask

  task automatic test_reset_sets();
    real offset;
    real low_ns;
    tile_t tile;
    longint open_cycle;
    longint start_cycle;
    longint latency;
    longint release_cycle_ahb;
    longint done_cycle;
    int started_in_reset = 0;
    int started_after_send = 0;
    int old_used = 0;
    int new_used = 0;
    bit far;
    gap_percent = 0;
    ex_ready_percent = 100;
    ex_stall_percent = 0;

    // Core reset alone with a new set written but not committed. The AHB side sends the staging registers after
    // the reset, and ingest opens only when they have arrived.
    for (int round = 0; round < 6; round++) begin
      string what = $sformatf("core reset with an uncommitted set, round %0d", round);
      far = round % 2 == 0;
      set_config(origin_set(!far), "set held before the core reset");
      if (round >= 2) begin
        start_traffic(random_range(50, 400));
        repeat (random_range(20, 400))
          @(posedge clk_core);
        pt_queue.delete();
        wait_sent("traffic before the core reset");
      end
      write_staging(origin_set(far));
      repeat (random_below(60))
        @(posedge clk_core);
      low_ns = MIN_RESET_NS + random_below(8000) / 1000.0;
      fork
        begin
          core_reset(low_ns);
          tile = open_tile;
          expect_sets(tile, origin_set(far), origin_set(!far));
        end
        probe_in_reset(what, open_cycle);
      join
      wait_exported(what);
      check_set(tile, far, what);
      $display("%s: reset %0.3f ns, ingest opened %0d cycles after release", what, low_ns,
               open_cycle - release_cycle);
      expect_sticky(1, what);
    end

    // Both resets from random offsets. The AHB side leaves reset with the reset values in its staging registers,
    // and the core opens ingest only on a set sent after its own reset, so the first tile runs on the reset
    // values whatever the release order.
    for (int round = 0; round < 4; round++) begin
      string what = $sformatf("both resets, round %0d", round);
      set_config(origin_set(1), "set held before both resets");
      offset = random_range(-12000, 12000) / 1000.0;
      fork
        begin
          if (offset > 0)
            #(offset * 1ns);
          core_reset(MIN_RESET_NS);
          tile = open_tile;
          expect_sets(tile, CONFIG_RESET, origin_set(1));
        end
        begin
          if (offset < 0)
            #(-offset * 1ns);
          ahb_reset(8);
        end
        probe_in_reset(what, open_cycle);
      join
      wait_exported(what);
      check_set(tile, 0, what);
      $display("%s: core reset %0.3f ns after hresetn, ingest opened %0d cycles after the core release", what,
               offset, open_cycle - release_cycle);
      wait_send_done(what);
      config_arrived(CONFIG_RESET);
      expect_sticky(2, what);
    end

    // AHB reset alone while the export of a probe tile is held by ex_ready, with the next probe tile waiting
    // behind it. First measure how long ingest takes to open once ex_ready rises.
    set_config(origin_set(1), "set held before hresetn");
    hold_export("open latency", tile);
    ex_ready_percent = 100;
    start_cycle = core_cycle;
    expect_taken_at_open(tile, "open latency", open_cycle);
    latency = open_cycle - start_cycle;
    wait_exported("open latency");
    $display("ingest opens %0d cycles after ex_ready rises under a held export", latency);

    // Place the tile start from 2 hclk cycles before hresetn falls to 27 after, so that it comes before the
    // release, during the send of the reset values, or after it.
    for (int round = 0; round < 6; round++) begin
      string what = $sformatf("hresetn alone, round %0d", round);
      int target = 5 * round - 2 + random_below(5);
      int advance = $rtoi(latency * core_period_ns / hclk_period_ns) - target;
      longint fall_cycle;
      set_config(origin_set(1), "set held before hresetn");
      hold_export(what, tile);
      expect_sets(tile, origin_set(1), CONFIG_RESET);
      fork
        begin
          repeat (advance > 0 ? advance : 0)
            @(negedge hclk);
          fall_cycle = core_cycle;
          ahb_reset(8 + random_below(4));
          release_cycle_ahb = core_cycle;
          wait_send_done(what);
          done_cycle = core_cycle;
          config_arrived(CONFIG_RESET);
        end
        begin
          repeat (advance < 0 ? -advance : 0)
            @(negedge hclk);
          ex_ready_percent = 100;
        end
        expect_taken_at_open(tile, what, open_cycle);
      join
      wait_exported(what);
      if (!tile.exported) begin
        fail($sformatf("%s: tile was not exported", what));
      end else if (tile.first_cycle <= release_cycle_ahb) begin
        started_in_reset++;
        if (tile.chosen != 0)
          fail($sformatf("%s: tile started %0d cycles before hresetn rose and ran on the reset values", what,
                         release_cycle_ahb - tile.first_cycle));
      end else if (tile.first_cycle > done_cycle) begin
        started_after_send++;
        if (tile.chosen != 1)
          fail($sformatf("%s: tile started after COMMIT [0] read 0 and ran on the old set", what));
      end else if (tile.chosen == 0) begin
        old_used++;
      end else begin
        new_used++;
      end
      $display("%s: tile started %0d cycles after hresetn fell, %s, ran on the %s set", what,
               tile.first_cycle - fall_cycle, $sformatf("released at %0d and send seen done at %0d",
               release_cycle_ahb - fall_cycle, done_cycle - fall_cycle), tile.chosen == 0 ? string'("old") :
               string'("reset"));
      expect_sticky(0, what);
    end

    // Between the release and the end of the send either set may apply.
    $display("hresetn alone: %0d tiles started during the send kept the old set and %0d took the reset values",
             old_used, new_used);
    if (started_in_reset == 0 || started_after_send == 0)
      fail($sformatf("hresetn alone: %0d tiles started in the reset and %0d after the send, both must be above 0",
                     started_in_reset, started_after_send));
  endtask

  // Core reset alone with a new set written but not committed, and hclk held once the core has left reset. The
  // AHB side sends the staging registers only after it has seen the core leave reset, which takes two rising hclk
  // edges after the core's reset flag falls. The core leaves reset three clk_core cycles after the release and
  // its flag falls a cycle later, so hclk is held from its first falling edge after that, when at most one rising
  // edge has seen the flag low. While it is held no set can be sent, and a set that the core held before the reset
  // does not count, so ingest must stay closed. Once hclk runs again the staging set is sent, and the probe tile,
  // whose first beat waits on the port, must run on it. No outcome depends on when the set arrives.
  task automatic test_reset_hold();
    real low_ns;
    tile_t tile;
    longint open_cycle;
    int hold_cycles;
    int opened;
    bit far;
    gap_percent = 0;
    ex_ready_percent = 100;
    ex_stall_percent = 0;
    for (int round = 0; round < 4; round++) begin
      string what = $sformatf("core reset with hclk held, round %0d", round);
      far = round % 2 == 0;
      set_config(origin_set(!far), "set held before the core reset");
      if (round >= 2) begin
        start_traffic(random_range(50, 400));
        repeat (random_range(20, 400))
          @(posedge clk_core);
        pt_queue.delete();
        wait_sent("traffic before the core reset");
      end
      write_staging(origin_set(far));
      low_ns = MIN_RESET_NS + random_below(8000) / 1000.0;
      hold_cycles = random_range(64, 127);
      opened = 0;
      fork
        begin
          core_reset(low_ns);
          tile = open_tile;
          expect_sets(tile, origin_set(far), origin_set(!far));
          repeat (4)
            @(posedge clk_core);
          @(negedge hclk);
          hclk_held = 1;
          repeat (hold_cycles) begin
            @(negedge clk_core);
            if (pt_ready !== 1'b0)
              opened++;
          end
          hclk_held = 0;
          if (opened > 0)
            fail($sformatf("%s: pt_ready was high in %0d of the %0d cycles with hclk held, before any set could be sent",
                           what, opened, hold_cycles));
        end
        probe_in_reset(what, open_cycle);
      join
      wait_exported(what);
      check_set(tile, far, what);
      $display("%s: reset %0.3f ns, hclk held for %0d cycles, ingest opened %0d cycles after release", what, low_ns,
               hold_cycles, open_cycle - release_cycle);
      expect_sticky(1, what);
    end
  endtask

  // unmapped access seen, STATUS [2]

  // Addresses above CORE_STATUS: the boundary, each haddr bit from 6 to 11 alone, the top word, and words whose
  // low bits alias STATUS and CORE_STATUS.
  localparam int UNMAPPED_COUNT = 14;
  localparam logic [11:0] UNMAPPED_ADDRESSES [UNMAPPED_COUNT] = '{
    12'h028, 12'h02c, 12'h030, 12'h03c, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hffc,
    12'h060, 12'h820, 12'h064
  };

  function automatic void check_unmapped(logic [31:0] data, bit expected, string what);
    if (data[STATUS_UNMAPPED] !== expected)
      fail($sformatf("%s: STATUS reads %08h, unmapped access bit expected %0b", what, data, expected));
    if (data[31:3] !== '0)
      fail($sformatf("%s: STATUS reads %08h, bits 31 to 3 must be 0", what, data));
  endfunction

  task automatic expect_unmapped(bit expected, string what);
    logic [31:0] data;
    ahb_read(REG_STATUS, data);
    check_unmapped(data, expected, what);
  endtask

  task automatic unmapped_access(bit write, logic [11:0] addr);
    logic [31:0] data;
    if (write) begin
      ahb_write(addr, random32());
    end else begin
      ahb_read(addr, data);
      if (data !== 32'h0)
        fail($sformatf("unmapped read of %03h returned %08h", addr, data));
    end
  endtask

  // kind 0 hsel low, 1 htrans IDLE, 2 htrans BUSY, 3 hready low
  function automatic transfer_t not_taken(int kind, bit write, logic [11:0] addr, logic [31:0] data = 32'h0);
    transfer_t result = transfer(write, addr, data);
    case (kind)
      0: result.sel = 1'b0;
      1: result.trans = 2'b00;
      2: result.trans = 2'b01;
      default: result.ready = 1'b0;
    endcase
    return result;
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "hsel low";
      1: return "htrans IDLE";
      2: return "htrans BUSY";
      default: return "hready low";
    endcase
  endfunction

  // hresetn for the given hclk cycles, then the transfers back to back from the first edge that sees it high. With
  // held set an unmapped write stands on the bus in the last cycle of the reset and is dropped at release.
  task automatic ahb_reset_then(int cycles, bit held, input transfer_t transfers [$], output logic [31:0] rdata [$]);
    while (ahb_busy)
      @(negedge hclk);
    @(negedge hclk);
    hresetn = 1'b0;
    staged_cfg = CONFIG_RESET;
    arriving_cfg.push_back(CONFIG_RESET);
    repeat (cycles - 1)
      @(negedge hclk);
    if (held) begin
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = 1'b1;
      haddr = 12'hffc;
    end
    @(negedge hclk);
    hresetn = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    ahb_burst(transfers, rdata, 1'b1);
  endtask

  task automatic test_unmapped();
    logic [31:0] data;
    logic [31:0] rdata [$];
    transfer_t transfers [$];
    config_t cfg;

    // start from an AHB reset
    ahb_reset(8);
    wait_send_done("send after hresetn");
    config_arrived(CONFIG_RESET);
    expect_unmapped(0, "after hresetn");
    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");

    // read and write every mapped offset, one transfer at a time
    for (int offset = 0; offset <= int'(REG_CORE_STATUS); offset += 4)
      ahb_read(offset[11:0], data);
    ahb_write(REG_ID, 32'hffff_ffff);
    write_staging(staged_cfg);
    commit("commit among mapped accesses");
    ahb_write(REG_STATUS, 32'hffff_fffb);
    ahb_write(REG_CORE_STATUS, 32'hffff_ffff);
    expect_unmapped(0, "mapped transfers one at a time");

    // repeat them back to back, ending with a STATUS read
    cfg = staged_cfg;
    transfers.delete();
    for (int offset = 0; offset <= int'(REG_CORE_STATUS); offset += 4)
      transfers.push_back(transfer(1'b0, offset[11:0]));
    transfers.push_back(transfer(1'b1, REG_ID, 32'hffff_ffff));
    transfers.push_back(transfer(1'b1, REG_ORIGIN_X, {16'h0, cfg.origin_x}));
    transfers.push_back(transfer(1'b1, REG_ORIGIN_Y, {16'h0, cfg.origin_y}));
    transfers.push_back(transfer(1'b1, REG_ORIGIN_Z, {16'h0, cfg.origin_z}));
    transfers.push_back(transfer(1'b1, REG_SHIFT, {28'h0, cfg.shift}));
    transfers.push_back(transfer(1'b1, REG_THRESHOLD, {16'h0, cfg.threshold}));
    transfers.push_back(transfer(1'b1, REG_RATIO, {24'h0, cfg.ratio}));
    transfers.push_back(transfer(1'b1, REG_COMMIT, 32'h1));
    transfers.push_back(transfer(1'b1, REG_STATUS, 32'hffff_fffb));
    transfers.push_back(transfer(1'b1, REG_CORE_STATUS, 32'hffff_ffff));
    transfers.push_back(transfer(1'b0, REG_STATUS));
    arriving_cfg.push_back(staged_cfg);
    ahb_burst(transfers, rdata);
    if (rdata[0] !== ID_VALUE || rdata[1] !== {16'h0, cfg.origin_x} || rdata[5] !== {16'h0, cfg.threshold})
      fail($sformatf("back-to-back reads returned ID %08h, ORIGIN_X %08h, THRESHOLD %08h", rdata[0], rdata[1],
                     rdata[5]));
    check_unmapped(rdata[transfers.size() - 1], 1'b0, "STATUS read behind mapped transfers back to back");
    wait_send_done("commit among back-to-back transfers");
    config_arrived(staged_cfg);
    expect_unmapped(0, "mapped transfers back to back");
    $display("unmapped: mapped transfers leave STATUS [2] clear");

    // set it at each unmapped address, read or write, and clear it with a write of 1 to [2]
    for (int index = 0; index < UNMAPPED_COUNT; index++) begin
      for (int write = 0; write < 2; write++) begin
        string what = $sformatf("%s at %03h", access_name(write[0]), UNMAPPED_ADDRESSES[index]);
        unmapped_access(write[0], UNMAPPED_ADDRESSES[index]);
        expect_unmapped(1, what);
        expect_unmapped(1, {what, ", read again"});
        ahb_write(REG_STATUS, 32'h4);
        expect_unmapped(0, {what, ", after a write of 1 to [2]"});
      end
    end
    $display("unmapped: %0d addresses set STATUS [2] on a read and on a write", UNMAPPED_COUNT);

    // leave it set on other writes
    unmapped_access(1'b1, 12'h800);
    ahb_write(REG_STATUS, 32'h0);
    expect_unmapped(1, "after a write of 0 to STATUS");
    ahb_write(REG_STATUS, 32'h1);
    expect_unmapped(1, "after a write of 1 to STATUS [0] alone");
    ahb_write(REG_STATUS, 32'hffff_fffb);
    expect_unmapped(1, "after a write of 1 to every STATUS bit but 2");
    ahb_write(REG_ID, 32'h4);
    ahb_write(REG_CORE_STATUS, 32'h4);
    expect_unmapped(1, "after writes of 1 to bit 2 of ID and CORE_STATUS");
    ahb_write(REG_STATUS, 32'h4);
    expect_unmapped(0, "after a write of 1 to STATUS [2]");

    // read STATUS right behind an unmapped transfer and right behind a clear
    transfers = '{transfer(1'b0, 12'h800), transfer(1'b0, REG_STATUS)};
    ahb_burst(transfers, rdata);
    check_unmapped(rdata[1], 1'b1, "STATUS read right behind an unmapped read");
    transfers = '{transfer(1'b1, REG_STATUS, 32'h4), transfer(1'b0, REG_STATUS)};
    ahb_burst(transfers, rdata);
    check_unmapped(rdata[1], 1'b0, "STATUS read right behind a write of 1 to [2]");
    transfers = '{transfer(1'b1, 12'h028, 32'h4), transfer(1'b0, REG_STATUS)};
    ahb_burst(transfers, rdata);
    check_unmapped(rdata[1], 1'b1, "STATUS read right behind an unmapped write");
    expect_unmapped(1, "after a STATUS read right behind an unmapped write");

    // A clear in the data phase of a STATUS write meets a new unmapped address phase, and the set wins, whether
    // the bit was set or clear before.
    for (int round = 0; round < 4; round++) begin
      string what = $sformatf("clear and unmapped %s in one cycle, bit %s before", access_name(round[0]),
                              round[1] ? string'("set") : string'("clear"));
      if (!round[1])
        ahb_write(REG_STATUS, 32'h4);
      transfers = '{transfer(1'b1, REG_STATUS, 32'h4), transfer(round[0], round[0] ? 12'h028 : 12'hffc, 32'h4),
                    transfer(1'b0, REG_STATUS)};
      ahb_burst(transfers, rdata);
      check_unmapped(rdata[2], 1'b1, {what, ", read right behind"});
      expect_unmapped(1, what);
    end

    // clear it beside a mapped transfer
    transfers = '{transfer(1'b1, REG_STATUS, 32'h4), transfer(1'b0, REG_CORE_STATUS), transfer(1'b0, REG_STATUS)};
    ahb_burst(transfers, rdata);
    check_unmapped(rdata[2], 1'b0, "clear beside a mapped read, read right behind");
    expect_unmapped(0, "clear beside a mapped read");
    $display("unmapped: reads right behind and clears against new unmapped transfers checked");

    // drive transfers not taken at unmapped addresses, alone and between taken ones
    for (int kind = 0; kind < 4; kind++) begin
      for (int write = 0; write < 2; write++) begin
        string what = $sformatf("%s %s not taken", kind_name(kind), access_name(write[0]));
        transfers = '{not_taken(kind, write[0], 12'h028, 32'h4), not_taken(kind, write[0], 12'h800, 32'h4),
                      not_taken(kind, write[0], 12'hffc, 32'h4), transfer(1'b0, REG_STATUS)};
        ahb_burst(transfers, rdata);
        check_unmapped(rdata[3], 1'b0, {what, ", read right behind"});
        expect_unmapped(0, what);

        // Drive hready low only outside the slave's own data phase, because there hready comes from the slave.
        if (kind < 3) begin
          transfers = '{transfer(1'b0, REG_ID), not_taken(kind, write[0], 12'h400, 32'h4),
                        transfer(1'b0, REG_STATUS)};
          ahb_burst(transfers, rdata);
          check_unmapped(rdata[2], 1'b0, {what, " between taken transfers"});
        end
      end
    end

    // drive writes of 1 to STATUS [2] that are not taken
    unmapped_access(1'b0, 12'h030);
    for (int kind = 0; kind < 4; kind++) begin
      transfers = '{not_taken(kind, 1'b1, REG_STATUS, 32'hffff_ffff)};
      ahb_burst(transfers, rdata);
      expect_unmapped(1, $sformatf("%s write of 1 to STATUS [2] not taken", kind_name(kind)));
    end
    ahb_write(REG_STATUS, 32'h4);
    expect_unmapped(0, "end of the unmapped test");
    $display("unmapped: transfers not taken change nothing");
  endtask

  task automatic test_unmapped_resets();
    logic [31:0] data;
    logic [31:0] rdata [$];
    transfer_t transfers [$];
    transfer_t none [$];
    gap_percent = 20;
    ex_ready_percent = 60;
    ex_stall_percent = 0;

    // clear it with hresetn alone in mid-traffic
    ahb_reset(8);
    wait_send_done("send after hresetn");
    config_arrived(CONFIG_RESET);
    name_tile("unmapped, hresetn in traffic");
    start_traffic(600);
    repeat (random_range(100, 300))
      @(posedge clk_core);
    unmapped_access(1'b1, 12'h400);
    expect_unmapped(1, "unmapped write in mid-traffic");
    ahb_reset(8);
    expect_unmapped(0, "hresetn alone in mid-traffic");
    wait_send_done("send after hresetn in mid-traffic");
    config_arrived(CONFIG_RESET);
    wait_sent("traffic through hresetn");
    end_tile("tile through hresetn");
    probe(0, "after hresetn with STATUS [2] set");

    // keep it through a core reset alone, and clear the core reset flag alone
    name_tile("unmapped, core reset in traffic");
    start_traffic(400);
    repeat (random_range(100, 300))
      @(posedge clk_core);
    pt_queue.delete();
    unmapped_access(1'b0, 12'h028);
    core_reset(MIN_RESET_NS);
    probe(0, "after a core reset with STATUS [2] set");
    repeat (STATUS_GUARD)
      @(posedge hclk);
    ahb_read(REG_STATUS, data);
    check_unmapped(data, 1'b1, "core reset alone");
    if (data[STATUS_CORE_RESET] !== 1'b1)
      fail($sformatf("core reset alone: STATUS reads %08h, core reset flag not set", data));
    ahb_write(REG_STATUS, 32'h1);
    ahb_read(REG_STATUS, data);
    check_unmapped(data, 1'b1, "after a write of 1 to STATUS [0] behind a core reset");
    if (data[STATUS_CORE_RESET] !== 1'b0)
      fail($sformatf("core reset flag did not clear, STATUS reads %08h", data));
    ahb_write(REG_STATUS, 32'h4);
    expect_unmapped(0, "cleared after the core reset");
    $display("unmapped resets: hresetn alone clears STATUS [2] and a core reset alone leaves it");

    // An unmapped transfer on the first edge after hresetn sets it, with hresetn at its minimum of 8 hclk cycles.
    for (int write = 0; write < 2; write++) begin
      string what = $sformatf("unmapped %s in the first cycle after hresetn", access_name(write[0]));
      transfers = '{transfer(write[0], write ? 12'hffc : 12'h028, 32'h4), transfer(1'b0, REG_STATUS)};
      ahb_reset_then(8, 1'b0, transfers, rdata);
      if (!write && rdata[0] !== 32'h0)
        fail($sformatf("%s returned %08h", what, rdata[0]));
      check_unmapped(rdata[1], 1'b1, {what, ", STATUS read right behind"});
      wait_send_done(what);
      config_arrived(CONFIG_RESET);
      expect_unmapped(1, what);
      ahb_write(REG_STATUS, 32'h4);
    end

    // hold an unmapped write through the last cycle of hresetn
    unmapped_access(1'b0, 12'h800);
    ahb_reset_then(8, 1'b1, none, rdata);
    wait_send_done("send after hresetn with a transfer held");
    config_arrived(CONFIG_RESET);
    expect_unmapped(0, "unmapped write held in the last cycle of hresetn");
    $display("unmapped resets: transfers around the release of hresetn checked");
  endtask

  // start, watchdog and end

  task automatic run_test(string name);
    $display("running test %s", name);
    case (name)
      "directed": test_directed();
      "random": test_random();
      "workload": test_workload();
      "bank_rates": test_bank_rates();
      "saturation": test_saturation();
      "crossings": test_crossings();
      "resets": test_resets();
      "handshake": test_handshake();
      "bank_pair": test_bank_pair();
      "analysis_guard": test_analysis_guard();
      "tile_start": test_tile_start();
      "reset_discard": test_reset_discard();
      "reset_sets": test_reset_sets();
      "reset_hold": test_reset_hold();
      "lane_ports": test_lane_ports();
      "unmapped": test_unmapped();
      "unmapped_resets": test_unmapped_resets();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_bench();
    $display("%s: %0d tiles checked, %0d core resets, %0d point beats (%0d discarded), %0d export beats, %0d cycles",
             test_name, tiles_checked, core_resets, pt_transfers, discarded_beats, export_beats, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  endtask

  initial begin
    logic [31:0] id_word;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    seed_random(seed);
    hclk_phase_ns = 0.1 + random_below(2400) / 1000.0;
    clocks_on = 1;
    $display("test %s, seed %0d, clk_core %0.4f ns, hclk %0.1f ns", test_name, seed, core_period_ns, hclk_period_ns);

    // power-up: both resets at their minimum length, a read in the first cycle after hresetn
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    port_checks = 1;
    fork
      begin
        #(MIN_RESET_NS * 1ns);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        open_tile = start_tile("first");
      end
      begin
        repeat (8)
          @(negedge hclk);
        hresetn = 1'b1;
        ahb_access(1'b0, REG_ID, 32'h0, id_word, 1'b1);
        if (id_word !== ID_VALUE)
          fail($sformatf("ID reads %08h in the first cycle after power-up", id_word));
        ahb_checks = 1;
      end
    join
  end

  initial begin
    wait (clocks_on);
    wait (ahb_checks);
    wait_send_done("power-up send");

    // run the tests of a comma-separated list in turn
    begin
      string name = "";
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == ",") begin
          run_test(name);
          wait_exported({"end of ", name});
          name = "";
        end else begin
          name = {name, string'(test_name[index])};
        end
      end
    end
    finish_bench();
  end

  // watchdog
  initial begin
    longint limit_us = 1000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
    finish_bench();
  end

endmodule
