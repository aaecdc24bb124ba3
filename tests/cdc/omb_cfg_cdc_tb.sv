// Configuration crossing under resets

`timescale 1ns/1fs

module omb_cfg_cdc_tb;
  import omb_pkg::*;

  // clocks
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime CORE_PERIOD = 0.75;

  // The wire delays stay below the 750 ps max-delay bound of the hclk and clk_core crossings.
  localparam int SKEW_MAX_PS = 749;

  // The core compares its acknowledge with the toggle as it was two core edges before, so a level
  // that left the wire less than two core periods ago can still be captured.
  localparam realtime SYNC_SPAN = 2 * CORE_PERIOD;

  localparam int CFG_BITS = $bits(config_t);

  // register offsets
  localparam logic [11:0] REG_ORIGIN_X = 12'h004;
  localparam logic [11:0] REG_ORIGIN_Y = 12'h008;
  localparam logic [11:0] REG_ORIGIN_Z = 12'h00c;
  localparam logic [11:0] REG_SHIFT = 12'h010;
  localparam logic [11:0] REG_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_RATIO = 12'h018;
  localparam logic [11:0] REG_COMMIT = 12'h01c;
  localparam logic [11:0] REG_STATUS = 12'h020;

  // sweep
  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET = 6;
  localparam int PHASES = 32;
  localparam int PLAIN_TRIALS = 4;
  localparam int SETTLE_CYCLES = 40;
  localparam int CORE_RESET_MIN = 22;

  // The shortest core reset that a 20 ns pulse on rst_core_n gives after the core's synchronizer.
  localparam int CORE_RESET_20NS = 26;
  localparam int REPORT_LIMIT = 10;

  // NESTED_RESETS: a core reset that begins and ends inside an AHB reset. STRADDLED_RESETS: a core reset
  // that begins before an AHB reset and ends after it.
  // In the clear trials the first transfer after hresetn writes 1 to STATUS and the core left reset 5 hclk
  // cycles or more before hresetn rose: NESTED_CLEAR with the core reset inside the AHB reset, EARLY_CLEAR
  // with one that begins before hresetn falls, TOGETHER_CLEAR with both falling in the same hclk cycle.
  // IN_RESET_WRITE: the same write while the core is still in reset.
  typedef enum {PLAIN, AHB_RESET, CORE_RESET, BOTH_RESETS, NESTED_RESETS, STRADDLED_RESETS,
                NESTED_CLEAR, EARLY_CLEAR, TOGETHER_CLEAR, IN_RESET_WRITE} trial_kind_t;

  // hclk cycles from the read right behind the first write to the second read
  localparam int LATER_READ_GAP = 12;

  typedef struct packed {
    logic [11:0] addr;
    logic write;
    logic [31:0] data;
  } transfer_t;

  // clocks
  logic hclk = 1'b0;
  logic clk_core = 1'b0;
  int hclk_edge = 0;
  int unsigned core_slip_ps = 0;

  // Count the edge before raising hclk, so that every process woken by the edge reads its number.
  initial forever begin
    #(HCLK_PERIOD / 2);
    hclk_edge++;
    hclk = 1'b1;
    #(HCLK_PERIOD / 2);
    hclk = 1'b0;
  end

  // Stretch one low phase on request to move the core clock against hclk.
  initial forever begin
    #(CORE_PERIOD / 2);
    clk_core = 1'b1;
    #(CORE_PERIOD / 2);
    clk_core = 1'b0;
    if (core_slip_ps != 0) begin
      #(core_slip_ps * 1ps);
      core_slip_ps = 0;
    end
  end

  // resets
  logic hresetn = 1'b0;
  logic core_rst = 1'b1;

  // AHB-Lite master side
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] master_trans = 2'b00;
  logic [1:0] htrans;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  // A master in reset drives IDLE at once, not at its next edge.
  assign htrans = hresetn ? master_trans : 2'b00;

  // crossing ends
  config_t cfg_data_ahb;
  config_t cfg_data_core;
  config_t cfg_pending;
  logic toggle_ahb;
  logic toggle_core;
  logic ack_core;
  logic ack_ahb;
  logic flag_core;
  logic flag_ahb;
  logic cfg_valid;

  // status snapshot, connected straight
  logic snap_toggle;
  logic snap_ack_toggle;
  logic [31:0] snap_data;

  omb_ahb_slave u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .cfg_data(cfg_data_ahb),
    .cfg_toggle(toggle_ahb),
    .cfg_ack_toggle(ack_ahb),
    .core_rst_flag(flag_ahb),
    .snap_toggle(snap_toggle),
    .snap_ack_toggle(snap_ack_toggle),
    .snap_data(snap_data)
  );

  omb_core_cfg u_core (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(1'b0),
    .cfg_data(cfg_data_core),
    .cfg_toggle(toggle_core),
    .cfg_ack_toggle(ack_core),
    .cfg_valid(cfg_valid),
    .cfg_pending(cfg_pending),
    .core_rst_flag(flag_core),
    .snap_toggle(snap_toggle),
    .snap_ack_toggle(snap_ack_toggle),
    .status(32'h0000_0001),
    .snap_data(snap_data)
  );

  // skew model
  int unsigned data_skew_ps [CFG_BITS];
  int unsigned toggle_skew_ps = 0;
  int unsigned ack_skew_ps = 0;
  int unsigned flag_skew_ps = 0;

  // Redraw the delays in the low half of hclk. No hclk flop launches there, so every send and every
  // reset of the held set travels on a fresh draw.
  always @(negedge hclk) begin
    foreach (data_skew_ps[i]) data_skew_ps[i] = $urandom_range(0, SKEW_MAX_PS);
    toggle_skew_ps = $urandom_range(0, SKEW_MAX_PS);
    ack_skew_ps = $urandom_range(0, SKEW_MAX_PS);
    flag_skew_ps = $urandom_range(0, SKEW_MAX_PS);
  end

  // Give every wire its own transport delay. A bound below one core period keeps the changes of a
  // wire in order, because no source flop changes faster than that.
  for (genvar i = 0; i < CFG_BITS; i++) begin : g_data_wire
    always @(cfg_data_ahb[i]) cfg_data_core[i] <= #(data_skew_ps[i] * 1ps) cfg_data_ahb[i];
  end

  always @(toggle_ahb) toggle_core <= #(toggle_skew_ps * 1ps) toggle_ahb;
  always @(ack_core) ack_ahb <= #(ack_skew_ps * 1ps) ack_core;
  always @(flag_core) flag_ahb <= #(flag_skew_ps * 1ps) flag_core;

  // results
  int errors = 0;
  int mixed_sets = 0;
  int moved_sets = 0;
  int trials = 0;
  int captures = 0;
  int captures_in_reset = 0;
  int held_changes = 0;
  int first_reads = 0;
  int first_read_misses = 0;
  int first_clears = 0;
  int first_clear_misses = 0;
  int in_reset_writes = 0;
  int in_reset_write_misses = 0;

  // Count an error and say whether it is still to be printed.
  function automatic bit count_error();
    errors++;
    if (errors == REPORT_LIMIT + 1) begin
      $display("further errors are counted only");
    end
    return errors <= REPORT_LIMIT;
  endfunction

  function automatic bit seen_in(config_t value, config_t sets [$]);
    foreach (sets[i]) begin
      if (sets[i] === value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // staging model from the bus
  config_t staging_model = CONFIG_RESET;
  config_t legal_sets [$];
  config_t held_sets [$];
  logic model_reset_q = 1'b0;
  logic model_write_due = 1'b0;
  logic [11:0] model_write_addr = '0;
  config_t model_next;

  // Decode the bus as an AHB-Lite slave does, with the registers reset from hresetn registered once.
  always @(posedge hclk) begin
    model_next = staging_model;
    if (model_write_due) begin
      case (model_write_addr)
        REG_ORIGIN_X: model_next.origin_x = hwdata[15:0];
        REG_ORIGIN_Y: model_next.origin_y = hwdata[15:0];
        REG_ORIGIN_Z: model_next.origin_z = hwdata[15:0];
        REG_SHIFT: model_next.shift = hwdata[3:0];
        REG_THRESHOLD: model_next.threshold = hwdata[15:0];
        REG_RATIO: model_next.ratio = hwdata[7:0];
        default: ;
      endcase
    end
    if (!model_reset_q) begin
      model_next = CONFIG_RESET;
    end
    if (model_next !== staging_model) begin
      staging_model = model_next;
      legal_sets.push_back(model_next);
    end
    model_write_due = hresetn && hsel && htrans[1] && hwrite;
    model_write_addr = {haddr[11:2], 2'b00};
    model_reset_q = hresetn;
  end

  // check every held set against the writes
  always @(cfg_data_ahb) begin
    if (!$isunknown(cfg_data_ahb)) begin
      held_changes++;
      if (!seen_in(cfg_data_ahb, legal_sets) && count_error()) begin
        $error("held set %h was never in the staging registers", cfg_data_ahb);
      end
      held_sets.push_back(cfg_data_ahb);
    end
  end

  // check every capture against the held sets
  config_t pending_seen;

  always @(posedge clk_core) begin
    if (cfg_pending !== pending_seen) begin
      captures++;
      if (!model_reset_q) begin
        captures_in_reset++;
      end
      if (!seen_in(cfg_pending, held_sets)) begin
        mixed_sets++;
        if (count_error()) begin
          $error("mixed set at the core: took %h, last held sets %h and %h",
                 cfg_pending, held_sets[$ - 1], held_sets[$]);
        end
      end
      pending_seen = cfg_pending;
    end
  end

  // sampling window
  realtime toggle_arrived_at = -1000.0;
  bit window_checks = 1'b0;
  bit window_before = 1'b0;
  config_t held_before;

  // A toggle change that reaches the core in reset is flushed with its synchronizer.
  always @(toggle_core) begin
    if (!core_rst) toggle_arrived_at = $realtime;
  end

  // The core can capture while it is out of reset and a toggle change is on the wire, or is still in
  // its synchronizer, or has not been acknowledged yet.
  function automatic bit core_may_sample();
    return !core_rst && (toggle_ahb !== toggle_core || toggle_core !== ack_core
                         || $realtime - toggle_arrived_at <= SYNC_SPAN);
  endfunction

  // Values read at an edge are those before it, so a change made at one edge is judged at the next
  // against the window just before it.
  always @(posedge hclk) begin
    if (window_checks) begin
      held_set_stable: assert (cfg_data_ahb === held_before || !window_before)
      else begin
        moved_sets++;
        if (count_error()) begin
          $error("held set moved from %h to %h while the core could sample it", held_before, cfg_data_ahb);
        end
      end
    end
    held_before = cfg_data_ahb;
    window_before = core_may_sample();
  end

  // bus master
  task automatic wait_edge(int number);
    while (hclk_edge < number) @(posedge hclk);
  endtask

  task automatic idle_bus();
    hsel <= 1'b0;
    master_trans <= 2'b00;
    hwrite <= 1'b0;
  endtask

  // Drive the transfers back to back, the first one from the current edge. A master that sees
  // hresetn low at an edge stops and leaves the bus idle.
  task automatic run_transfers(transfer_t plan [$]);
    bit data_due;
    logic [31:0] data_next;
    data_due = 1'b0;
    data_next = '0;
    foreach (plan[j]) begin
      if (j > 0) begin
        @(posedge hclk);
        if (!hresetn) begin
          idle_bus();
          return;
        end
      end
      if (data_due) hwdata <= data_next;
      hsel <= 1'b1;
      haddr <= plan[j].addr;
      master_trans <= 2'b10;
      hwrite <= plan[j].write;
      data_due = plan[j].write;
      data_next = plan[j].data;
    end
    @(posedge hclk);
    if (data_due) hwdata <= data_next;
    idle_bus();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= addr;
    master_trans <= 2'b10;
    hwrite <= 1'b0;
    @(posedge hclk);
    idle_bus();
    @(posedge hclk);
    data = hrdata;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    transfer_t plan [$];
    plan.push_back('{addr, 1'b1, data});
    @(posedge hclk);
    run_transfers(plan);
  endtask

  function automatic void add_writes(ref transfer_t plan [$], input int count);
    logic [11:0] regs [$];
    regs = '{REG_ORIGIN_X, REG_ORIGIN_Y, REG_ORIGIN_Z, REG_SHIFT, REG_THRESHOLD, REG_RATIO};
    regs.shuffle();
    for (int i = 0; i < count; i++) begin
      plan.push_back('{regs[i], 1'b1, $urandom()});
    end
  endfunction

  function automatic void add_commit(ref transfer_t plan [$]);
    plan.push_back('{REG_COMMIT, 1'b1, $urandom()});
  endfunction

  // reset drivers

  // Assert hresetn anywhere in the cycle before first_low_edge and release it right after an edge,
  // low_edges edges later. A restarted master writes a new set from the first edge that sees it high.
  task automatic pulse_hresetn(int first_low_edge, int low_edges, bit restart, int restart_delay);
    transfer_t plan [$];
    wait_edge(first_low_edge - 1);
    #($urandom_range(1, 2499) * 1ps);
    hresetn = 1'b0;
    repeat (low_edges) @(posedge hclk);
    hresetn <= 1'b1;
    if (restart) begin
      repeat (restart_delay) @(posedge hclk);
      add_writes(plan, $urandom_range(1, 6));
      add_commit(plan);
      run_transfers(plan);
    end
  endtask

  // Assert hresetn anywhere in the cycle before first_low_edge, release it right after an edge, low_edges
  // edges later, and read STATUS in a transfer whose address phase is sampled on the first edge that sees
  // hresetn high.
  logic [31:0] first_status;

  task automatic pulse_hresetn_read_status(int first_low_edge, int low_edges);
    wait_edge(first_low_edge - 1);
    #($urandom_range(1, 2499) * 1ps);
    hresetn = 1'b0;
    repeat (low_edges) @(posedge hclk);
    hresetn <= 1'b1;
    hsel <= 1'b1;
    haddr <= REG_STATUS;
    master_trans <= 2'b10;
    hwrite <= 1'b0;
    @(posedge hclk);
    idle_bus();
    @(posedge hclk);
    #1ps;
    first_status = hrdata;
  endtask

  // Assert hresetn anywhere in the cycle before first_low_edge and release it right after an edge, low_edges
  // edges later. The first transfer, whose address phase is sampled on the first edge that sees hresetn high,
  // writes 1 to STATUS. STATUS is read right behind it and again LATER_READ_GAP hclk cycles later.
  logic [31:0] status_behind;
  logic [31:0] status_later;

  task automatic pulse_hresetn_clear_status(int first_low_edge, int low_edges);
    wait_edge(first_low_edge - 1);
    #($urandom_range(1, 2499) * 1ps);
    hresetn = 1'b0;
    repeat (low_edges) @(posedge hclk);
    hresetn <= 1'b1;
    hsel <= 1'b1;
    haddr <= REG_STATUS;
    master_trans <= 2'b10;
    hwrite <= 1'b1;
    @(posedge hclk);
    hwdata <= 32'h1;
    haddr <= REG_STATUS;
    hwrite <= 1'b0;
    @(posedge hclk);
    idle_bus();
    @(posedge hclk);
    #1ps;
    status_behind = hrdata;
    repeat (LATER_READ_GAP - 2) @(posedge hclk);
    hsel <= 1'b1;
    haddr <= REG_STATUS;
    master_trans <= 2'b10;
    hwrite <= 1'b0;
    @(posedge hclk);
    idle_bus();
    @(posedge hclk);
    #1ps;
    status_later = hrdata;
  endtask

  // Raise the core reset at the first core edge after a random point of the cycle before near_edge.
  task automatic pulse_core_reset(int near_edge, int core_cycles);
    wait_edge(near_edge - 1);
    #($urandom_range(1, 2499) * 1ps);
    @(posedge clk_core);
    core_rst <= 1'b1;
    repeat (core_cycles) @(posedge clk_core);
    core_rst <= 1'b0;
  endtask

  // settled state
  task automatic check_settled(trial_kind_t kind);
    logic [31:0] value;
    ahb_read(REG_COMMIT, value);
    if (value[0] !== 1'b0) begin
      if (count_error()) $error("%s: COMMIT reads %h after the send should have ended", kind.name(), value);
    end
    if (cfg_data_ahb !== staging_model) begin
      if (count_error()) $error("%s: held set %h, staging %h", kind.name(), cfg_data_ahb, staging_model);
    end
    if (cfg_pending !== staging_model) begin
      if (count_error()) $error("%s: core holds %h, staging %h", kind.name(), cfg_pending, staging_model);
    end
    if (cfg_valid !== 1'b1 || toggle_ahb !== ack_core) begin
      if (count_error()) $error("%s: handshake not idle (valid %b, toggle %b, acknowledge %b)",
                                kind.name(), cfg_valid, toggle_ahb, ack_core);
    end

    // a write of 1 in the first transfer after hresetn clears STATUS [0], unless the core is still in reset
    if (kind inside {NESTED_CLEAR, EARLY_CLEAR, TOGETHER_CLEAR}) begin
      first_clears++;
      if (status_behind[0] !== 1'b0 || status_later[0] !== 1'b0) begin
        first_clear_misses++;
        if (count_error()) $error("%s: STATUS reads %h right behind the first write of 1 after hresetn and %h %0d cycles later",
                                  kind.name(), status_behind, status_later, LATER_READ_GAP);
      end
    end
    if (kind == IN_RESET_WRITE) begin
      in_reset_writes++;
      if (status_behind[0] !== 1'b1 || status_later[0] !== 1'b1) begin
        in_reset_write_misses++;
        if (count_error()) $error("%s: STATUS reads %h right behind a write of 1 in core reset and %h %0d cycles later",
                                  kind.name(), status_behind, status_later, LATER_READ_GAP);
      end
    end

    // core reset seen
    ahb_read(REG_STATUS, value);
    if (kind inside {NESTED_RESETS, STRADDLED_RESETS}) first_reads++;
    if (kind inside {NESTED_RESETS, STRADDLED_RESETS} && first_status[0] !== 1'b1) begin
      first_read_misses++;
      if (count_error()) $error("%s: STATUS reads %h in the first transfer after hresetn, core reset not seen",
                                kind.name(), first_status);
    end
    if (!(kind inside {PLAIN, AHB_RESET, NESTED_CLEAR, EARLY_CLEAR, TOGETHER_CLEAR}) && value[0] !== 1'b1) begin
      if (count_error()) $error("%s: STATUS reads %h, core reset not seen", kind.name(), value);
    end
    if ((kind == PLAIN || kind == AHB_RESET) && value[0] !== 1'b0) begin
      if (count_error()) $error("%s: STATUS reads %h without a core reset", kind.name(), value);
    end
    if (kind inside {NESTED_CLEAR, EARLY_CLEAR, TOGETHER_CLEAR} && value[0] !== 1'b0) begin
      if (count_error()) $error("%s: STATUS reads %h after the first write of 1 after hresetn", kind.name(), value);
    end
    if (value[0] === 1'b1) begin
      ahb_write(REG_STATUS, 32'h1);
      ahb_read(REG_STATUS, value);
      if (value[0] !== 1'b0) begin
        if (count_error()) $error("%s: STATUS reads %h after clearing", kind.name(), value);
      end
    end

    // Forget the sets that can no longer reach the core.
    held_sets = '{cfg_data_ahb};
    legal_sets = '{CONFIG_RESET, staging_model, cfg_data_ahb};
  endtask

  // one trial
  task automatic run_trial(trial_kind_t kind, int offset);
    transfer_t plan [$];
    int commit_slot;
    int start_edge;
    int commit_edge;
    int low_edges;
    int release_edge;
    int core_offset;
    int core_cycles;
    bit restart;
    int restart_delay;
    int slip;

    slip = $urandom_range(1, SKEW_MAX_PS);
    core_slip_ps = slip;
    repeat (2) @(posedge hclk);

    // writes, COMMIT, and sometimes a second set right behind it
    add_writes(plan, $urandom_range(1, 6));
    commit_slot = plan.size();
    add_commit(plan);
    if ($urandom_range(0, 1)) begin
      add_writes(plan, $urandom_range(0, 3));
      add_commit(plan);
    end

    // The COMMIT toggles the request at the edge that ends its data phase.
    start_edge = hclk_edge + 4;
    commit_edge = start_edge + commit_slot + 1;

    low_edges = 9 + $urandom_range(0, 4);
    release_edge = commit_edge + offset + low_edges - 1;
    restart = $urandom_range(0, 1);
    restart_delay = $urandom_range(0, 2);
    core_offset = offset;
    core_cycles = CORE_RESET_MIN + $urandom_range(0, 10);

    // With both resets, release the core within three hclk cycles of hresetn.
    if (kind == BOTH_RESETS) begin
      core_offset = $urandom_range(0, LAST_OFFSET - FIRST_OFFSET) + FIRST_OFFSET;
      core_cycles = int'((release_edge - commit_edge - core_offset + int'($urandom_range(0, 6)) - 3) * HCLK_PERIOD / CORE_PERIOD);
      if (core_cycles < CORE_RESET_MIN) core_cycles = CORE_RESET_MIN;
    end

    // A core reset of 20 ns that starts 2 to 4 hclk cycles into an AHB reset, which lasts 8 to 15 hclk
    // cycles more. Or a core reset that starts 1 to 3 hclk cycles before an AHB reset and ends 1 to 3
    // after it.
    if (kind == NESTED_RESETS) begin
      core_offset = offset + int'($urandom_range(2, 4));
      core_cycles = CORE_RESET_20NS;
      low_edges = core_offset - offset + int'(CORE_RESET_20NS * CORE_PERIOD / HCLK_PERIOD) + 1
                  + int'($urandom_range(8, 15));
    end
    if (kind == STRADDLED_RESETS) begin
      core_offset = offset - int'($urandom_range(1, 3));
      core_cycles = int'((offset - core_offset + low_edges + int'($urandom_range(1, 3))) * HCLK_PERIOD / CORE_PERIOD);
    end
    // Core resets that end 5 hclk cycles or more before hresetn rises, and one that ends 2 to 4 hclk cycles
    // after the edge that takes the write of 1 (hresetn rises right after edge offset + low_edges - 1).
    if (kind == NESTED_CLEAR) begin
      core_offset = offset + int'($urandom_range(2, 4));
      core_cycles = CORE_RESET_20NS + int'($urandom_range(0, 6));
      low_edges = core_offset - offset + int'(core_cycles * CORE_PERIOD / HCLK_PERIOD) + 1
                  + int'($urandom_range(6, 12));
    end
    if (kind == EARLY_CLEAR) begin
      core_offset = offset - int'($urandom_range(1, 3));
      core_cycles = CORE_RESET_MIN + int'($urandom_range(0, 10));
      low_edges = core_offset - offset + int'(core_cycles * CORE_PERIOD / HCLK_PERIOD) + 1
                  + int'($urandom_range(6, 12));
    end
    if (kind == TOGETHER_CLEAR) begin
      core_offset = offset;
      core_cycles = CORE_RESET_20NS + int'($urandom_range(0, 6));
      low_edges = int'(core_cycles * CORE_PERIOD / HCLK_PERIOD) + 1 + int'($urandom_range(6, 12));
    end
    if (kind == IN_RESET_WRITE) begin
      core_offset = offset + int'($urandom_range(0, 4)) - 2;
      core_cycles = int'((offset + low_edges + 1 - core_offset + int'($urandom_range(2, 4))) * HCLK_PERIOD / CORE_PERIOD);
    end
    first_status = 'x;
    status_behind = 'x;
    status_later = 'x;

    $display("%t  %s  offset %2d  core slip %3d ps  %0d transfers, COMMIT at edge %0d%s%s",
             $realtime, kind.name(), offset, slip, plan.size(), commit_edge,
             kind inside {BOTH_RESETS, NESTED_RESETS, STRADDLED_RESETS, NESTED_CLEAR, EARLY_CLEAR, TOGETHER_CLEAR,
                          IN_RESET_WRITE} ?
               $sformatf(", core offset %0d for %0d cycles, hresetn for %0d edges", core_offset, core_cycles, low_edges) : "",
             (kind == AHB_RESET || kind == BOTH_RESETS) && restart ? ", restart" : "");

    fork
      begin
        wait_edge(start_edge - 1);
        run_transfers(plan);
      end
      if (kind == AHB_RESET || kind == BOTH_RESETS) begin
        pulse_hresetn(commit_edge + offset, low_edges, restart, restart_delay);
      end
      if (kind == NESTED_RESETS || kind == STRADDLED_RESETS) begin
        pulse_hresetn_read_status(commit_edge + offset, low_edges);
      end
      if (kind inside {NESTED_CLEAR, EARLY_CLEAR, TOGETHER_CLEAR, IN_RESET_WRITE}) begin
        pulse_hresetn_clear_status(commit_edge + offset, low_edges);
      end
      if (kind != PLAIN && kind != AHB_RESET) begin
        pulse_core_reset(commit_edge + core_offset, core_cycles);
      end
    join

    repeat (SETTLE_CYCLES) @(posedge hclk);
    check_settled(kind);
    trials++;
  endtask

  // stop a run that hangs
  initial begin
    #(2ms);
    $error("CDC BENCH FAIL: timeout");
    $finish;
  end

  // sweeps
  initial begin
    $timeformat(-9, 3, " ns", 12);
    legal_sets.push_back(CONFIG_RESET);

    // power-up with both resets
    repeat (12) @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk_core);
    core_rst <= 1'b0;
    repeat (SETTLE_CYCLES) @(posedge hclk);
    check_settled(BOTH_RESETS);
    window_checks = 1'b1;

    $display("plain commits");
    repeat (PLAIN_TRIALS) run_trial(PLAIN, 0);

    $display("hresetn from %0d to %0d hclk cycles around the COMMIT data phase", FIRST_OFFSET, LAST_OFFSET);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      repeat (PHASES) run_trial(AHB_RESET, offset);
    end

    $display("core reset from %0d to %0d hclk cycles around the COMMIT data phase", FIRST_OFFSET, LAST_OFFSET);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      repeat (PHASES) run_trial(CORE_RESET, offset);
    end

    if ($test$plusargs("both_resets")) begin
      $display("both resets, hresetn from %0d to %0d, core release near the hresetn release", FIRST_OFFSET, LAST_OFFSET);
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        repeat (PHASES) run_trial(BOTH_RESETS, offset);
      end
    end

    $display("core reset of 20 ns inside an AHB reset, and a core reset across one, hresetn from %0d to %0d",
             FIRST_OFFSET, LAST_OFFSET);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      repeat (PHASES) run_trial(NESTED_RESETS, offset);
      repeat (PHASES) run_trial(STRADDLED_RESETS, offset);
    end

    $display("a write of 1 to STATUS as the first transfer after hresetn, with the core reset nested, begun before,");
    $display("falling together with hresetn, or still running, hresetn from %0d to %0d", FIRST_OFFSET, LAST_OFFSET);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      repeat (PHASES) run_trial(NESTED_CLEAR, offset);
      repeat (PHASES) run_trial(EARLY_CLEAR, offset);
      repeat (PHASES) run_trial(TOGETHER_CLEAR, offset);
      repeat (PHASES) run_trial(IN_RESET_WRITE, offset);
    end

    $display("SUMMARY %0d trials, %0d captures checked (%0d with the AHB side in reset), %0d held sets checked",
             trials, captures, captures_in_reset, held_changes);
    $display("SUMMARY %0d of %0d first reads of STATUS after hresetn miss the core reset",
             first_read_misses, first_reads);
    $display("SUMMARY %0d of %0d first writes of 1 to STATUS after hresetn leave bit 0 set",
             first_clear_misses, first_clears);
    $display("SUMMARY %0d of %0d writes of 1 to STATUS with the core in reset clear bit 0",
             in_reset_write_misses, in_reset_writes);
    $display("SUMMARY %0d mixed sets, %0d moves of the held set in the window, %0d errors in all",
             mixed_sets, moved_sets, errors);
    if (errors == 0) begin
      $display("CDC BENCH PASS");
    end else begin
      $error("CDC BENCH FAIL");
    end
    $finish;
  end

endmodule
