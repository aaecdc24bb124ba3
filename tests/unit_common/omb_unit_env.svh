// Unit bench environment at the pins of worsted_omb

  // name the registers
  localparam logic [11:0] REG_ORIGIN_X = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h01C;
  localparam logic [11:0] REG_CORE_STATUS = 12'h024;

  localparam int STATUS_GUARD = 16;
  localparam int ERROR_LIMIT = 20;
  localparam longint STALL_LIMIT = 400000;

  // declare the pins
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic pt_valid = 1'b0;
  logic [63:0] pt_data = '0;
  logic pt_ready;
  logic ex_valid;
  logic [127:0] ex_data;
  logic ex_last;
  logic ex_ready = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  worsted_omb dut (.*);

  // drive both clocks, hclk at exactly three clk_core periods
  real period_ns = 0.75;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      repeat (3) begin
        #(period_ns / 2.0) clk_core = ~clk_core;
        if (clk_core)
          core_cycle++;
      end
      hclk = ~hclk;
    end
  end

  // count errors and print the closing line
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("%s: ERROR at cycle %0d: %s", BENCH, core_cycle, message);
    if (errors == ERROR_LIMIT)
      $display("%s: further errors are counted but not printed", BENCH);
  endfunction

  task automatic finish_bench(string summary);
    if (errors == 0) begin
      $display("%s: %s", BENCH, summary);
      $display("%s PASS", BENCH);
    end else begin
      $display("%s: %0d errors", BENCH, errors);
      $display("%s FAIL", BENCH);
    end
    $finish;
  endtask

  // track both streams and the resets
  longint beats_taken = 0;
  longint tiles_taken = 0;
  longint packets_done = 0;
  int packet_index = 0;
  int packet_beat = 0;
  longint last_progress = 0;
  bit cut_armed = 0;
  int core_resets = 0;
  bit core_resetting = 0;

  // read the generator's stimulus and expected export
  typedef struct {
    string op;
    logic [63:0] beat;
    bit ends_tile;
    bit discarded;
    int mode;
    logic [31:0] words [6];
  } command_t;

  typedef struct {
    int ready_mode;
    int cut_after;
    bit hold_ready;
    logic [127:0] beats [$];
  } packet_t;

  command_t commands [$];
  packet_t packets [$];
  int tiles_expected = 0;

  task automatic read_stimulus(string path);
    int file = $fopen(path, "r");
    string line;
    string op;
    command_t command;
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_bench("");
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", op));
      command.op = op;
      command.beat = '0;
      command.ends_tile = 0;
      command.discarded = 0;
      command.mode = 0;
      case (op)
        "beat": begin
          string tail = "";
          void'($sscanf(line, "beat %h %s", command.beat, tail));
          command.ends_tile = (tail == "end");
          command.discarded = (tail == "discard");
          tiles_expected += command.ends_tile;
        end
        "valid":
          void'($sscanf(line, "valid %d", command.mode));
        "cfg":
          void'($sscanf(line, "cfg %h %h %h %h %h %h", command.words[0], command.words[1], command.words[2],
                        command.words[3], command.words[4], command.words[5]));
        "cfg_reset":
          void'($sscanf(line, "cfg_reset %d %h %h %h %h %h %h", command.mode, command.words[0], command.words[1],
                        command.words[2], command.words[3], command.words[4], command.words[5]));
        "quiet", "core_reset", "ahb_reset", "settle", "end": ;
        default:
          fail($sformatf("unknown command in %s: %s", path, line));
      endcase
      commands.push_back(command);
    end
    $fclose(file);
  endtask

  task automatic read_expected(string path);
    int file = $fopen(path, "r");
    string line;
    packet_t packet;
    logic [127:0] beat;
    bit open = 0;
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_bench("");
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if (line.substr(0, 5) == "packet") begin
        string tail = "";
        if (open)
          packets.push_back(packet);
        packet.beats.delete();
        void'($sscanf(line, "packet %d %d %s", packet.ready_mode, packet.cut_after, tail));
        packet.hold_ready = (tail == "hold");
        open = 1;
      end else if ($sscanf(line, "%h", beat) == 1) begin
        packet.beats.push_back(beat);
      end
    end
    if (open)
      packets.push_back(packet);
    $fclose(file);
  endtask

  // drive AHB transfers one at a time from falling hclk edges
  semaphore ahb_lock = new(1);
  event data_phase;
  longint data_phase_cycle = 0;
  int ahb_resets = 0;
  bit ahb_resetting = 0;

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    ahb_lock.get();
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;
    data_phase_cycle = core_cycle;
    ->data_phase;
    @(negedge hclk);
    rdata = hrdata;
    if (!write && $isunknown(rdata))
      fail($sformatf("read of %03h returned unknown bits", addr));
    ahb_lock.put();
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, addr, data, unused);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  // Poll until a register bit reads the wanted value.
  task automatic poll(logic [11:0] addr, int bit_index, bit wanted, string what);
    logic [31:0] data;
    longint start = core_cycle;
    forever begin
      ahb_read(addr, data);
      if (data[bit_index] === wanted)
        break;
      if (core_cycle - start > STALL_LIMIT) begin
        fail($sformatf("%s: register %03h bit %0d not %0b after %0d cycles", what, addr, bit_index, wanted,
                       STALL_LIMIT));
        finish_bench("");
      end
    end
  endtask

  // time each send from the COMMIT write's data phase to the read that finds COMMIT [0] clear
  int sends = 0;
  longint send_cycles_max = 0;
  int sweep_offset_max = -1;

  task automatic configure(logic [31:0] words [6]);
    longint start;
    for (int index = 0; index < 6; index++)
      ahb_write(REG_ORIGIN_X + 12'(4 * index), words[index]);
    ahb_write(REG_COMMIT, 32'h1);
    start = data_phase_cycle;
    poll(REG_COMMIT, 0, 1'b0, "commit");
    sends++;
    if (core_cycle - start > send_cycles_max)
      send_cycles_max = core_cycle - start;
  endtask

  // Commit, and reset the core the given number of clk_core cycles after the start of the COMMIT write's data
  // phase, whose end takes the write.
  task automatic configure_with_reset(int offset, logic [31:0] words [6]);
    wait (packets_done == tiles_taken);
    if (offset > sweep_offset_max)
      sweep_offset_max = offset;
    for (int index = 0; index < 6; index++)
      ahb_write(REG_ORIGIN_X + 12'(4 * index), words[index]);
    fork
      begin
        @(data_phase);
        repeat (offset)
          @(negedge clk_core);
        core_reset($sformatf("%0d cycles into a send", offset));
      end
      ahb_write(REG_COMMIT, 32'h1);
    join
    wait_hclk(4);
    poll(REG_COMMIT, 0, 1'b0, "commit after the core reset");
  endtask

  // Hold hresetn low for 8 to 12 hclk cycles with no transfer in flight.
  task automatic ahb_reset();
    ahb_lock.get();
    ahb_resetting = 1;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (8 + $urandom_range(4))
      @(negedge hclk);
    hresetn = 1'b1;
    ahb_resets++;
    ahb_resetting = 0;
    ahb_lock.put();
  endtask


  // reset the core and check that pt_ready and ex_valid fall
  event core_reset_done;

  task automatic core_reset(string why);
    int low_cycles = 24 + $urandom_range(16);
    core_resetting = 1;

    // cut a packet due from the tile that the reset ends, whether or not it has started
    if (packet_index < packets.size() && packets[packet_index].cut_after == 0)
      cut_armed = 1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_resetting = 1;
    core_resets++;
    $display("%s: core reset %0d %s at cycle %0d", BENCH, core_resets, why, core_cycle);
    repeat (4)
      @(negedge clk_core);
    if (pt_ready !== 1'b0 || ex_valid !== 1'b0)
      fail($sformatf("pt_ready %b and ex_valid %b four cycles after rst_core_n fell", pt_ready, ex_valid));
    repeat (low_cycles - 4)
      @(negedge clk_core);
    rst_core_n = 1'b1;
    core_resetting = 0;
    ->core_reset_done;
  endtask

  // drive the point stream from the command list
  int valid_mode = 0;

  // pick the idle cycles before a beat
  function automatic int gap_cycles();
    case (valid_mode)
      0: return 0;
      1: return ($urandom_range(2) == 0) ? $urandom_range(1, 3) : 0;
      2: return 1;
      default: return ($urandom_range(7) == 0) ? $urandom_range(10, 60) : 0;
    endcase
  endfunction

  // Offer one beat from a falling edge and hold it until it is taken.
  longint taken_cycle = 0;
  logic [63:0] taken_beat = '0;
  int discard_checks = 0;

  // After a beat with bit 49 that is discarded between tiles, pt_ready may be low for one cycle, and ingest
  // stays open.
  task automatic check_reopen(longint cycle);
    @(negedge clk_core);
    if (pt_ready !== 1'b1 && !(taken_cycle == cycle + 1 && taken_beat[49]))
      fail("pt_ready low two cycles after a discarded beat with bit 49 between tiles");
  endtask

  task automatic send_beat(logic [63:0] beat, bit ends_tile, bit discarded);
    int gap = gap_cycles();
    repeat (gap)
      @(negedge clk_core);
    pt_valid = 1'b1;
    pt_data = beat;
    forever begin
      if (pt_ready === 1'b1)
        break;
      if (core_cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("beat %0d not taken in %0d cycles", beats_taken, STALL_LIMIT));
        finish_bench("");
      end
      @(negedge clk_core);
    end

    // count the beat taken on the rising edge
    @(negedge clk_core);
    beats_taken++;
    last_progress = core_cycle;
    taken_cycle = core_cycle;
    taken_beat = beat;
    if (discarded && beat[49]) begin
      discard_checks++;
      fork check_reopen(core_cycle); join_none
    end
    if (ends_tile) begin
      tiles_taken++;
      if (pt_ready !== 1'b0)
        fail($sformatf("pt_ready still high in the cycle after the last beat of tile %0d", tiles_taken));
      $display("%s: tile %0d taken, %0d beats in all", BENCH, tiles_taken, beats_taken);
    end
    pt_valid = 1'b0;
    pt_data = {$urandom, $urandom};
  endtask

  longint quiet_waits = 0;
  longint quiet_cycles = 0;

  task automatic wait_quiescent();
    longint start = core_cycle;
    wait_hclk(STATUS_GUARD);
    poll(REG_CORE_STATUS, 0, 1'b1, "quiescent");
    quiet_waits++;
    quiet_cycles += core_cycle - start;
  endtask

  int command_index = 0;

  task automatic run_commands();
    foreach (commands[index]) begin
      command_t command = commands[index];
      command_index = index;
      last_progress = core_cycle;
      case (command.op)
        "beat": send_beat(command.beat, command.ends_tile, command.discarded);
        "valid": valid_mode = command.mode;
        "cfg": configure(command.words);
        "quiet": wait_quiescent();
        "core_reset": fork core_reset("from the stream"); join_none
        "cfg_reset": configure_with_reset(command.mode, command.words);
        "ahb_reset": begin
          fork ahb_reset(); join_none
          $display("%s: AHB reset at cycle %0d, beat %0d", BENCH, core_cycle, beats_taken);
        end
        "settle": begin
          #1;
          wait (!ahb_resetting);
          wait_hclk(8);
          poll(REG_COMMIT, 0, 1'b0, "send after the AHB reset");
        end
        "end": ;
      endcase
    end
  endtask

  // drive ex_ready by the pattern of the packet that is due
  int stall_left = 0;
  int sweep_step = 0;
  int sweep_count = 0;
  bit sink_saw_valid = 0;
  int sink_delay = 0;
  int sink_high = 0;

  function automatic bit next_ready(int mode);
    case (mode)
      0: return 1'b1;
      1: return core_cycle[0];
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom_range(15) == 0)
          stall_left = $urandom_range(20, 300);
        return 1'b1;
      end
      3: return $urandom_range(1);
      4: return $urandom_range(3) == 0;

      // Wait for ex_valid, then raise ex_ready 0 to 2 cycles later for 1 to 4 cycles. ex_valid cannot fall
      // before a beat is taken, so every time ex_ready is raised at least one beat is taken.
      6: begin
        if (!sink_saw_valid) begin
          if (ex_valid !== 1'b1)
            return 1'b0;
          sink_saw_valid = 1;
          sink_delay = $urandom_range(2);
          sink_high = $urandom_range(1, 4);
        end
        if (sink_delay > 0) begin
          sink_delay--;
          return 1'b0;
        end
        sink_high--;
        if (sink_high == 0)
          sink_saw_valid = 0;
        return 1'b1;
      end

      default: begin
        if (sweep_count >= sweep_step) begin
          sweep_count = 0;
          sweep_step = (sweep_step % 8) + 1;
          return 1'b0;
        end
        sweep_count++;
        return 1'b1;
      end
    endcase
  endfunction

  // check the export on falling edges, where every output of the block has settled
  longint beats_checked = 0;
  longint late_record_beats = 0;
  longint packet_start = 0;
  longint last_taken = 0;
  bit held = 0;
  logic [128:0] held_beat;
  bit in_reset_seen = 0;
  bit last_valid = 0;
  bit last_ready = 0;
  longint waited_beats = 0;

  task automatic close_packet(string how);
    packet_t packet = packets[packet_index];
    sink_saw_valid = 0;
    $display("%s: packet %0d %s, %0d of %0d beats checked, ready mode %0d, %0d cycles", BENCH, packet_index, how,
             packet_beat, packet.beats.size(), packet.ready_mode, core_cycle - packet_start);
    packet_index++;
    packet_beat = 0;
    packets_done++;
  endtask

  // Hold ex_ready low with a beat on the port, reset the core, and keep ex_ready low after the release,
  // while the port must stay idle.
  bit ready_held = 0;
  int held_resets = 0;
  longint idle_checks = 0;

  task automatic reset_with_ready_low();
    int stall_cycles = 2 + $urandom_range(18);
    int idle_cycles = 16 + $urandom_range(48);
    longint tiles_before = tiles_taken;
    ready_held = 1;
    repeat (stall_cycles)
      @(negedge clk_core);
    core_reset($sformatf("with ex_ready low for %0d cycles", stall_cycles));
    held_resets++;
    for (int cycle = 1; cycle <= idle_cycles; cycle++) begin
      @(negedge clk_core);
      if (tiles_taken == tiles_before && ex_valid !== 1'b0)
        fail($sformatf("ex_valid %b %0d cycles after a core reset with ex_ready held low", ex_valid, cycle));
      idle_checks++;
    end
    $display("%s: port idle for %0d cycles after the core reset, ex_ready still low", BENCH, idle_cycles);
    ready_held = 0;
  endtask

  initial begin
    forever begin
      @(negedge clk_core);

      // count beats raised to the waiting sink while it held ex_ready low
      if (ex_valid === 1'b1 && !last_valid && !last_ready && packet_index < packets.size()
          && packets[packet_index].ready_mode == 6)
        waited_beats++;
      last_valid = ex_valid === 1'b1;
      last_ready = ex_ready;

      // check that a beat not taken in the cycle before still stands
      if (held && rst_core_n && !core_resetting) begin
        if (ex_valid !== 1'b1 || {ex_last, ex_data} !== held_beat)
          fail($sformatf("export beat changed while ex_ready was low (packet %0d beat %0d)", packet_index,
                         packet_beat));
      end
      held = 0;

      // take no beat while rst_core_n is low
      if (core_resetting || !rst_core_n) begin
        ex_ready = 1'b0;
        sink_saw_valid = 0;
        continue;
      end

      // close a packet cut by the core reset once the reset is over
      if (cut_armed && !core_resetting && !ready_held) begin
        cut_armed = 0;
        close_packet("cut by the core reset");
      end

      if ($isunknown({ex_valid, pt_ready})) begin
        fail($sformatf("ex_valid %b or pt_ready %b is unknown", ex_valid, pt_ready));
        continue;
      end

      if (ready_held)
        ex_ready = 1'b0;
      else
        ex_ready = (packet_index < packets.size()) ? next_ready(packets[packet_index].ready_mode) : 1'b1;

      if (ex_valid === 1'b1 && packet_index < packets.size()) begin
        automatic packet_t packet = packets[packet_index];
        if (ex_ready) begin
          automatic logic [127:0] expected = packet.beats[packet_beat];
          automatic bit expected_last = (packet_beat == packet.beats.size() - 1);
          if (packet_beat == 0)
            packet_start = core_cycle;

          // With ex_ready held high the four beats of a record leave in four cycles.
          if (packet.ready_mode == 0 && packet_beat % 4 != 0 && core_cycle != last_taken + 1) begin
            late_record_beats++;
            fail($sformatf("packet %0d beat %0d left %0d cycles after the beat before it with ex_ready high",
                           packet_index, packet_beat, core_cycle - last_taken));
          end
          last_taken = core_cycle;
          if (ex_data !== expected || ex_last !== expected_last)
            fail($sformatf("packet %0d beat %0d: got %032h last %b, expected %032h last %b", packet_index,
                           packet_beat, ex_data, ex_last, expected, expected_last));
          beats_checked++;
          packet_beat++;
          last_progress = core_cycle;
          if (expected_last) begin
            close_packet("matched");
          end else if (packet_beat == packet.cut_after && !cut_armed) begin
            cut_armed = 1;
            if (packet.hold_ready) begin
              ready_held = 1;
              fork reset_with_ready_low(); join_none
            end else begin
              core_resetting = 1;
              fork core_reset("in an export"); join_none
            end
          end
        end else begin
          held = 1;
          held_beat = {ex_last, ex_data};
        end
      end else if (ex_valid === 1'b1 && ex_ready) begin
        fail($sformatf("export beat %032h with no packet expected", ex_data));
      end
    end
  end

  // Stop a run in which neither stream has moved for STALL_LIMIT cycles.
  initial begin
    forever begin
      @(negedge clk_core);
      if (core_cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no beat taken on either stream for %0d cycles (command %0d, packet %0d beat %0d)",
                       STALL_LIMIT, command_index, packet_index, packet_beat));
        finish_bench("");
      end
    end
  end

  // start, run the command list and wait for the last packet
  task automatic run_bench(string stimulus, string expected);
    read_stimulus(stimulus);
    read_expected(expected);
    $display("%s: %0d commands, %0d tiles and %0d packets expected, clk_core %0.4f ns, hclk 3 periods",
             BENCH, commands.size(), tiles_expected, packets.size(), period_ns);

    // release both resets
    repeat (30)
      @(negedge clk_core);
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    repeat (10)
      @(negedge clk_core);
    last_progress = core_cycle;

    run_commands();
    $display("%s: every command sent at cycle %0d, %0d quiescent waits took %0d cycles", BENCH, core_cycle,
             quiet_waits, quiet_cycles);
    $display("%s: %0d configuration sends, the longest seen in %0d clk_core cycles including the read of COMMIT",
             BENCH, sends, send_cycles_max);

    // A reset sweep over a send must reach past the longest send.
    if (sweep_offset_max >= 0) begin
      $display("%s: core resets swept over clk_core cycles 0 to %0d of a send", BENCH, sweep_offset_max);
      if (sweep_offset_max < send_cycles_max)
        fail($sformatf("the reset sweep ends at cycle %0d of a send, which can take %0d cycles", sweep_offset_max,
                       send_cycles_max));
    end

    while (packet_index < packets.size()) begin
      @(negedge clk_core);
      if (core_cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("packet %0d stopped after %0d beats", packet_index, packet_beat));
        break;
      end
    end
    repeat (50)
      @(negedge clk_core);
    if (ex_valid === 1'b1)
      fail("ex_valid high after the last expected packet");
    if (tiles_taken != tiles_expected)
      fail($sformatf("%0d tiles ended, expected %0d", tiles_taken, tiles_expected));
  endtask
