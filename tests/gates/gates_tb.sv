// Clock gate duty over the testbench's workload window

module gates_tb;
  import omb_pkg::*;

  worsted_omb_tb bench ();

  localparam int SLOTS = 4;
  localparam int QUEUE_DEPTH = 4;

  // count window cycles
  longint window_cycles = 0;
  longint ptr_gate_cycles [PTR_BANKS];
  longint ptr_ce_cycles [PTR_BANKS];
  longint ptr_lane_cycles [PTR_BANKS];
  longint ptr_mnt_cycles = 0;
  longint ptr_mnt_valid_cycles = 0;
  longint point_open_cycles = 0;
  longint hit_open_cycles = 0;
  longint hit_leaving_cycles = 0;
  longint entry_open_cycles [QUEUE_DEPTH];
  longint entry_load_cycles [QUEUE_DEPTH];
  logic in_window;

  assign in_window = bench.window_start_ns != 0.0 && bench.window_end_ns == 0.0;

  initial begin
    for (int b = 0; b < PTR_BANKS; b++) begin
      ptr_gate_cycles[b] = 0;
      ptr_ce_cycles[b] = 0;
      ptr_lane_cycles[b] = 0;
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_open_cycles[i] = 0;
      entry_load_cycles[i] = 0;
    end
  end

  always @(negedge bench.dut.clk_core) begin
    if (in_window) begin
      window_cycles++;
      for (int b = 0; b < PTR_BANKS; b++) begin
        ptr_gate_cycles[b] += bench.dut.ptr_gate[b];
        ptr_ce_cycles[b] += bench.dut.ptr_ce[b];
        for (int lane = 0; lane < LANES; lane++) begin
          if (bench.dut.req_bank_mask[lane][b]) begin
            ptr_lane_cycles[b]++;
            break;
          end
        end
      end
      ptr_mnt_cycles += bench.dut.ptr_mnt_any;
      ptr_mnt_valid_cycles += bench.dut.ptr_mnt_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(negedge bench.dut.clk_core) begin
      if (in_window) begin
        hit_open_cycles += bench.dut.g_lane[lane].u_lane.hit_open;
        hit_leaving_cycles += |bench.dut.g_lane[lane].u_lane.leaving;
      end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      always @(negedge bench.dut.clk_core) begin
        if (in_window) begin
          point_open_cycles += bench.dut.g_lane[lane].u_lane.slot_vacant[slot];
        end
      end
    end
  end

  for (genvar b = 0; b < MOM_BANKS; b++) begin : g_queue
    always @(negedge bench.dut.clk_core) begin
      if (in_window) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          entry_open_cycles[i] += bench.dut.u_leaf_router.g_bank[b].u_queue.entry_open[i];
          entry_load_cycles[i] += bench.dut.u_leaf_router.g_bank[b].u_queue.take_push[i]
                                || (i < QUEUE_DEPTH - 1 && bench.dut.u_leaf_router.g_bank[b].u_queue.take_next[i % (QUEUE_DEPTH - 1)]);
        end
      end
    end
  end

  // report the duty of every gate against the cycles it must pass
  final begin
    longint gate_sum = 0;
    longint ce_sum = 0;
    longint lane_sum = 0;
    if (window_cycles > 0) begin
      for (int b = 0; b < PTR_BANKS; b++) begin
        $display("DUTY ptr_bank %0d gate %0.2f %% ce %0.2f %% lane %0.2f %%", b,
                 100.0 * ptr_gate_cycles[b] / window_cycles, 100.0 * ptr_ce_cycles[b] / window_cycles,
                 100.0 * ptr_lane_cycles[b] / window_cycles);
        gate_sum += ptr_gate_cycles[b];
        ce_sum += ptr_ce_cycles[b];
        lane_sum += ptr_lane_cycles[b];
      end
      $display("DUTY ptr_banks gate %0.2f %% ce %0.2f %% lane %0.2f %% over %0d window cycles",
               100.0 * gate_sum / (PTR_BANKS * window_cycles), 100.0 * ce_sum / (PTR_BANKS * window_cycles),
               100.0 * lane_sum / (PTR_BANKS * window_cycles), window_cycles);
      $display("DUTY ptr_mnt any %0.2f %% valid %0.2f %%", 100.0 * ptr_mnt_cycles / window_cycles,
               100.0 * ptr_mnt_valid_cycles / window_cycles);
      $display("DUTY lane point %0.2f %%", 100.0 * point_open_cycles / (LANES * SLOTS * window_cycles));
      $display("DUTY lane hit %0.2f %% leaving %0.2f %%", 100.0 * hit_open_cycles / (LANES * window_cycles),
               100.0 * hit_leaving_cycles / (LANES * window_cycles));
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        $display("DUTY queue entry %0d gate %0.2f %% load %0.2f %%", i,
                 100.0 * entry_open_cycles[i] / (MOM_BANKS * window_cycles),
                 100.0 * entry_load_cycles[i] / (MOM_BANKS * window_cycles));
      end
    end else begin
      $display("DUTY no window in this run");
    end
  end

endmodule
