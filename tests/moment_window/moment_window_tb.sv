// Moment-bank window bench

`timescale 1ns/1ps

module moment_window_tb;

  localparam string BENCH = "moment_window";

  `include "omb_unit_env.svh"

  // count same-row hits by distance, and those that met a zero write or a maintenance read
  localparam int BANKS = 4;
  localparam int DISTANCES = 5;
  localparam int SLACK = 3;
  localparam int APART = 4;

  longint hits [BANKS][DISTANCES + 1];
  longint near_zero [BANKS][DISTANCES + 1];
  longint near_read [BANKS][DISTANCES + 1];
  longint cycles_apart [BANKS][DISTANCES + 1][APART + 1];
  longint held_hits [BANKS];
  longint unheld_hits [BANKS];

`ifndef NETLIST
  // A pair of hits to one row counts as busy when the slice was offered a zero write or a maintenance read in any
  // cycle from the first hit's acceptance to SLACK cycles after the second's.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_window
    logic hit_taken;
    logic [7:0] hit_row;
    logic command;
    logic command_zero;
    logic hit_valid_now;
    logic hit_ready_now;
    bit forward_due = 0;
    bit hold_due = 0;

    assign hit_taken = dut.g_mom_bank[bank].g_slice[2].u_slice.hit_valid
                       && dut.g_mom_bank[bank].g_slice[2].u_slice.hit_ready;
    assign hit_row = dut.g_mom_bank[bank].g_slice[2].u_slice.hit.node[9:2];
    assign hit_valid_now = dut.g_mom_bank[bank].g_slice[2].u_slice.hit_valid;
    assign hit_ready_now = dut.g_mom_bank[bank].g_slice[2].u_slice.hit_ready;
    assign command = dut.g_mom_bank[bank].g_slice[2].u_slice.mnt_valid;
    assign command_zero = dut.g_mom_bank[bank].g_slice[2].u_slice.mnt_zero;

    logic [7:0] recent_row [DISTANCES];
    longint recent_cycle [DISTANCES];
    int recent_count = 0;
    longint last_zero = -1000;
    longint last_read = -1000;

    typedef struct {
      int distance;
      longint first;
      longint due;
    } pair_t;

    pair_t open_pairs [$];

    always @(posedge clk_core) begin
      if (!rst_core_n) begin
        recent_count = 0;
        forward_due = 0;
        hold_due = 0;
        open_pairs.delete();
      end else begin
        if (command === 1'b1 && command_zero === 1'b1)
          last_zero = core_cycle;
        if (command === 1'b1 && command_zero === 1'b0)
          last_read = core_cycle;

        // close the pairs whose slack has run out
        while (open_pairs.size() > 0 && open_pairs[0].due <= core_cycle) begin
          automatic pair_t pair = open_pairs.pop_front();
          if (last_zero >= pair.first)
            near_zero[bank][pair.distance]++;
          if (last_read >= pair.first)
            near_read[bank][pair.distance]++;
        end

        // A hit one apart from an update of its row up to four cycles old is forwarded and leaves the input
        // stage at once, so the slice takes the next hit in the following cycle.
        if (forward_due && hit_valid_now === 1'b1 && hit_ready_now !== 1'b1) begin
          held_hits[bank]++;
          if (held_hits[bank] <= 5)
            fail($sformatf("bank %0d: a hit forwarded from an update of its row was held in the input stage", bank));
        end
        forward_due = 0;

        // A hit taken two cycles behind its row with another row between finds that row in the fetch stage
        // behind the other, and must wait for the port instead of reading at once.
        if (hold_due && hit_ready_now !== 1'b0) begin
          unheld_hits[bank]++;
          if (unheld_hits[bank] <= 5)
            fail($sformatf("bank %0d: a hit behind its row in the fetch stage left the input stage at once", bank));
        end
        hold_due = 0;

        if (hit_taken === 1'b1) begin
          if (recent_count > 0 && recent_row[0] == hit_row && core_cycle - recent_cycle[0] <= 4
              && last_zero < recent_cycle[0])
            forward_due = 1;
          if (recent_count > 1 && recent_row[1] == hit_row && recent_row[0] != hit_row
              && core_cycle - recent_cycle[1] == 2)
            hold_due = 1;
          for (int distance = 1; distance <= DISTANCES && distance <= recent_count; distance++) begin
            if (recent_row[distance - 1] == hit_row) begin
              hits[bank][distance]++;
              cycles_apart[bank][distance][core_cycle - recent_cycle[distance - 1] >= APART ? APART
                                           : core_cycle - recent_cycle[distance - 1]]++;
              open_pairs.push_back('{distance: distance, first: recent_cycle[distance - 1], due: core_cycle + SLACK});
              break;
            end
          end
          for (int index = DISTANCES - 1; index > 0; index--) begin
            recent_row[index] = recent_row[index - 1];
            recent_cycle[index] = recent_cycle[index - 1];
          end
          recent_row[0] = hit_row;
          recent_cycle[0] = core_cycle;
          if (recent_count < DISTANCES)
            recent_count++;
        end
      end
    end
  end
`endif

  longint rdata_idle_open [BANKS][3];

`ifndef NETLIST
  // Count the cycles in which a slice's read data gate opens without an SRAM read in the cycle before. The gate
  // costs only power when it opens too often, so no export beat shows it.

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_rdata_gate
    for (genvar slice = 0; slice < 3; slice++) begin : g_slice
      bit was_read = 0;

      always @(posedge clk_core) begin
        if (dut.g_mom_bank[bank].g_slice[slice].u_slice.rst) begin
          was_read <= 0;
        end else begin
          if (dut.g_mom_bank[bank].g_slice[slice].u_slice.u_gate_rdata.enable === 1'b1 && !was_read)
            rdata_idle_open[bank][slice]++;
          was_read <= dut.g_mom_bank[bank].g_slice[slice].u_slice.ram_ce === 1'b1
                      && dut.g_mom_bank[bank].g_slice[slice].u_slice.ram_we === 1'b0;
        end
      end
    end
  end
`endif

  // Report the window per bank and fail where a distance never met a busy port, where a hit never followed an
  // update of its row that stood in the read, fetch or add stage or the write-back register, or where no hit
  // found its row in the fetch or add stage behind another row.
  task automatic judge_window();
    int missing = 0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int slice = 0; slice < 3; slice++)
        if (rdata_idle_open[bank][slice] != 0)
          fail($sformatf("bank %0d slice %0d: the read data gate opened in %0d cycles without a read before", bank,
                         slice, rdata_idle_open[bank][slice]));
    for (int bank = 0; bank < BANKS; bank++) begin
      automatic string spacing = $sformatf("%s: bank %0d same-row hits 1, 2, 3 and 4 or more cycles apart by distance:",
                                           BENCH, bank);
      for (int distance = 1; distance <= DISTANCES; distance++)
        spacing = {spacing, $sformatf("  %0d: %0d/%0d/%0d/%0d", distance, cycles_apart[bank][distance][1],
                                      cycles_apart[bank][distance][2], cycles_apart[bank][distance][3],
                                      cycles_apart[bank][distance][4])};
      $display("%s", spacing);
      for (int apart = 1; apart <= APART; apart++)
        if (cycles_apart[bank][1][apart] == 0)
          fail($sformatf("bank %0d: no hit followed an update of its row %0d%s cycles before", bank, apart,
                         apart == APART ? " or more" : ""));
      if (cycles_apart[bank][2][2] == 0)
        fail($sformatf("bank %0d: no hit followed its row two cycles behind with another row between", bank));
      if (cycles_apart[bank][2][3] + cycles_apart[bank][3][3] == 0)
        fail($sformatf("bank %0d: no hit followed its row three cycles behind with other rows between", bank));
      automatic string line = $sformatf("%s: bank %0d same-row hits (with a zero write, with a maintenance read) by distance:",
                              BENCH, bank);
      for (int distance = 1; distance <= DISTANCES; distance++) begin
        line = {line, $sformatf("  %0d: %0d (%0d, %0d)", distance, hits[bank][distance], near_zero[bank][distance],
                                near_read[bank][distance])};
        if (near_zero[bank][distance] == 0 || near_read[bank][distance] == 0) begin
          missing++;
          fail($sformatf("bank %0d: no hits %0d apart met a %s", bank, distance,
                         near_zero[bank][distance] == 0 ? "zero write" : "maintenance read"));
        end
      end
      $display("%s", line);
    end
  endtask

  initial begin
    automatic string stimulus = "tests/moment_window/stimulus/moment_window";
    void'($value$plusargs("stimulus=%s", stimulus));
    run_bench({stimulus, ".stim"}, {stimulus, ".expect"});
`ifndef NETLIST
    judge_window();
`else
    $display("%s: gate-level run, the window is judged by the export alone", BENCH);
`endif
    finish_bench($sformatf("%0d beats in, %0d tiles, %0d packets, %0d export beats checked", beats_taken,
                           tiles_taken, packets_done, beats_checked));
  end

endmodule
