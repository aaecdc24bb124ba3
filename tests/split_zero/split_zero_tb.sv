// Split allocator zero writes against the moment banks

module split_zero_tb;
  import omb_pkg::*;

  // Three slots ahead of the split leave room for the three hits that hold its first zero write longest.
  localparam int SLOTS = 11;
  localparam int COMMIT_SLOT = 3;
  localparam int HIT_BANK = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // split allocator
  logic init;
  logic commit_valid;
  logic [NODE_W-1:0] commit_node;
  logic done;
  logic split;
  logic refusal;
  logic refusal_full;
  logic busy;
  logic ptr_valid;
  logic [PTR_BANKS-1:0] ptr_mask;
  logic [PTR_ROW_W-1:0] ptr_row;
  ptr_entry_t ptr_entry;
  logic [MOM_BANKS-1:0] alloc_mom_valid;
  logic [MOM_BANKS-1:0][MOM_ROW_W-1:0] alloc_mom_row;
  logic [MOM_BANKS-1:0] mom_ready;
  logic [MOM_BANKS-1:0] mom_done;
  logic [BLOCK_W-1:0] free_blocks;

  omb_split_alloc u_alloc (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .init(init),
    .commit_valid(commit_valid),
    .commit_node(commit_node),
    .commit_depth(DEPTH_W'(1)),
    .commit_split(1'b1),
    .lambda_max(EIG_W'(3)),
    .lambda_mid(EIG_W'(2)),
    .lambda_min(EIG_W'(1)),
    .done(done),
    .split(split),
    .refusal(refusal),
    .refusal_full(refusal_full),
    .busy(busy),
    .ptr_valid(ptr_valid),
    .ptr_mask(ptr_mask),
    .ptr_row(ptr_row),
    .ptr_entry(ptr_entry),
    .mom_valid(alloc_mom_valid),
    .mom_row(alloc_mom_row),
    .mom_ready(mom_ready),
    .mom_done(mom_done),
    .free_blocks(free_blocks)
  );

  // maintenance owner select, with no reads
  logic [MOM_BANKS-1:0] mom_mnt_valid;
  logic [MOM_BANKS-1:0] mom_mnt_zero;
  logic [MOM_BANKS-1:0][MOM_ROW_W-1:0] mom_mnt_row;
  logic [MOM_BANKS-1:0][MOM_SLICES-1:0][MOM_DATA_W-1:0] mom_mnt_rdata;
  logic entry_valid;
  ptr_entry_t entry;
  logic rows_valid;
  logic [3*S2_W-1:0] row_a;
  logic [3*S2_W-1:0] row_b;
  logic [COUNT_W+3*S1_W-1:0] row_c;
  logic ptr_mnt_valid;
  logic ptr_mnt_write;
  logic [PTR_BANKS-1:0] ptr_mnt_mask;
  logic [PTR_ROW_W-1:0] ptr_mnt_row;
  logic [PTR_DATA_W-1:0] ptr_mnt_wdata;

  omb_maintenance u_maintenance (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .select_alloc(busy),
    .select_export(1'b0),
    .alloc_ptr_valid(ptr_valid),
    .alloc_ptr_mask(ptr_mask),
    .alloc_ptr_row(ptr_row),
    .alloc_ptr_entry(ptr_entry),
    .alloc_mom_valid(alloc_mom_valid),
    .alloc_mom_row(alloc_mom_row),
    .analysis_ptr_valid(1'b0),
    .analysis_ptr_mask('0),
    .analysis_ptr_row('0),
    .analysis_mom_valid('0),
    .analysis_mom_row('0),
    .export_ptr_valid(1'b0),
    .export_ptr_mask('0),
    .export_ptr_row('0),
    .export_mom_valid('0),
    .export_mom_row('0),
    .ptr_mnt_valid(ptr_mnt_valid),
    .ptr_mnt_write(ptr_mnt_write),
    .ptr_mnt_mask(ptr_mnt_mask),
    .ptr_mnt_row(ptr_mnt_row),
    .ptr_mnt_wdata(ptr_mnt_wdata),
    .ptr_mnt_rvalid(1'b0),
    .ptr_mnt_rdata('0),
    .mom_mnt_valid(mom_mnt_valid),
    .mom_mnt_zero(mom_mnt_zero),
    .mom_mnt_row(mom_mnt_row),
    .mom_mnt_ready(mom_ready),
    .mom_mnt_done(mom_done),
    .mom_mnt_rdata(mom_mnt_rdata),
    .entry_valid(entry_valid),
    .entry(entry),
    .rows_valid(rows_valid),
    .row_a(row_a),
    .row_b(row_b),
    .row_c(row_c)
  );

  // moment banks, three slices each, their ports watched
  logic [MOM_BANKS-1:0] hit_valid;
  hit_t [MOM_BANKS-1:0] hit;
  logic [MOM_BANKS-1:0][MOM_SLICES-1:0] ram_ce;
  logic [MOM_BANKS-1:0][MOM_SLICES-1:0] ram_we;
  logic [MOM_BANKS-1:0][MOM_SLICES-1:0][MOM_ROW_W-1:0] ram_addr;
  logic [MOM_BANKS-1:0][MOM_SLICES-1:0][MOM_DATA_W-1:0] ram_wdata;

  for (genvar bank = 0; bank < MOM_BANKS; bank++) begin : g_bank
    logic [MOM_SLICES-1:0] slice_hit_ready;
    logic [MOM_SLICES-1:0] slice_mnt_ready;
    logic [MOM_SLICES-1:0] slice_mnt_done;
    logic [MOM_SLICES-1:0] slice_sat_out;

    for (genvar slice = 0; slice < MOM_SLICES; slice++) begin : g_slice
      logic thr_valid;
      logic [NODE_W-1:0] thr_node;
      logic sat_drop;
      logic idle;

      // The read data is held at zero, since only the port's writes are checked.
      omb_moment_slice #(
        .KIND(slice),
        .BANK(bank)
      ) u_slice (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .hit_valid(hit_valid[bank]),
        .hit(hit[bank]),
        .hit_ready(slice_hit_ready[slice]),
        .threshold(16'd0),
        .sat_out(slice_sat_out[slice]),
        .sat_in(slice == SLICE_C ? 1'b0 : slice_sat_out[SLICE_C]),
        .mnt_valid(mom_mnt_valid[bank]),
        .mnt_zero(mom_mnt_zero[bank]),
        .mnt_row(mom_mnt_row[bank]),
        .mnt_ready(slice_mnt_ready[slice]),
        .mnt_done(slice_mnt_done[slice]),
        .mnt_rdata(mom_mnt_rdata[bank][slice]),
        .thr_valid(thr_valid),
        .thr_node(thr_node),
        .sat_drop(sat_drop),
        .idle(idle),
        .ram_ce(ram_ce[bank][slice]),
        .ram_we(ram_we[bank][slice]),
        .ram_addr(ram_addr[bank][slice]),
        .ram_wdata(ram_wdata[bank][slice]),
        .ram_rdata('0)
      );
    end

    assign mom_ready[bank] = slice_mnt_ready[SLICE_C];
    assign mom_done[bank] = slice_mnt_done[SLICE_C];
  end

  // follow the child rows at the ports
  // Every check runs before the update of the same edge, so a write counts from the edge after
  // it leaves the port, when the macro holds it.
  int trial;
  int failures = 0;
  int failed_trials = 0;
  int early_trials = 0;
  int late_trials = 0;
  int trial_early;
  int trial_late;
  int trial_failed;
  logic [BLOCK_W-1:0] block;
  logic watching;
  logic [MOM_BANKS-1:0][MOM_SLICES-1:0][1:0] zeroed;

  // name the hits of a trial, one digit a slot, row + 1 or 0 for none
  function automatic string pattern(input int number);
    string text;
    text = "";
    for (int slot = 0; slot < SLOTS; slot++) begin
      text = {text, $sformatf("%0d", number % 3)};
      number /= 3;
    end
    return text;
  endfunction

  task automatic fail(input string text);
    failures++;
    if (!trial_failed) begin
      failed_trials++;
      trial_failed = 1;
      if (failed_trials <= 5) begin
        $display("split_zero: check failed in trial %0d, hits %s: %s", trial, pattern(trial), text);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      watching = 1'b0;
    end else begin
      // check the parent write
      if (watching && ptr_valid && ptr_entry.internal) begin
        for (int bank = 0; bank < MOM_BANKS; bank++) begin
          for (int slice = 0; slice < MOM_SLICES; slice++) begin
            if (zeroed[bank][slice] != 2'b11) begin
              trial_early = 1;
              fail($sformatf("parent written while rows %0d and %0d of bank %0d slice %0d are zeroed %b",
                             2 * block, 2 * block + 1, bank, slice, zeroed[bank][slice]));
            end
          end
        end
      end

      // check the ports after the allocator has finished
      if (watching && !busy) begin
        for (int bank = 0; bank < MOM_BANKS; bank++) begin
          for (int slice = 0; slice < MOM_SLICES; slice++) begin
            if (ram_ce[bank][slice] && ram_we[bank][slice] && ram_addr[bank][slice][MOM_ROW_W-1:1] == block) begin
              trial_late = 1;
              fail($sformatf("bank %0d slice %0d writes row %0d after the allocator has finished",
                             bank, slice, ram_addr[bank][slice]));
            end
          end
        end
      end

      // start on the child write
      if (ptr_valid && &ptr_mask && split) begin
        watching = 1'b1;
        block = ptr_row;
        zeroed = '0;
      end else if (watching) begin
        for (int bank = 0; bank < MOM_BANKS; bank++) begin
          for (int slice = 0; slice < MOM_SLICES; slice++) begin
            if (ram_ce[bank][slice] && ram_we[bank][slice] && ram_addr[bank][slice][MOM_ROW_W-1:1] == block) begin
              zeroed[bank][slice][ram_addr[bank][slice][0]] = ram_wdata[bank][slice] == '0;
            end
          end
        end
      end
    end
  end

  task automatic wait_idle(input string step);
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (busy && cycles < 64);
    if (busy) begin
      fail($sformatf("the allocator is still busy 64 cycles after %s", step));
    end
  endtask

  // One trial: a core reset, a tree reset, then a split of the root in slot COMMIT_SLOT while the
  // hit bank takes no hit, a hit to row 0 or a hit to row 1 in each slot. The trials run through
  // every choice, so that same-row hits are forwarded and others need the port.
  initial begin
    int trials;
    int choices;
    hit_valid = '0;
    hit = '0;
    init = 1'b0;
    commit_valid = 1'b0;
    commit_node = '0;
    trials = 3 ** SLOTS;
    $display("split_zero: %0d trials, hits to bank %0d in %0d slots around a split in slot %0d",
             trials, HIT_BANK, SLOTS, COMMIT_SLOT);

    for (trial = 0; trial < trials; trial++) begin
      trial_failed = 0;
      trial_early = 0;
      trial_late = 0;
      @(negedge clk);
      rst = 1'b1;
      repeat (2) @(negedge clk);
      rst = 1'b0;

      // tree reset
      @(negedge clk);
      init = 1'b1;
      @(negedge clk);
      init = 1'b0;
      wait_idle("the tree reset");
      repeat (3) @(negedge clk);

      // split with hits around it
      choices = trial;
      for (int slot = 0; slot < SLOTS; slot++) begin
        hit_valid[HIT_BANK] = choices % 3 != 0;
        hit[HIT_BANK].node = {7'd0, 1'(choices % 3 == 2), 2'(HIT_BANK)};
        hit[HIT_BANK].depth = DEPTH_W'(1);
        hit[HIT_BANK].point = '{z: 12'(slot), y: 12'(trial), x: 12'(slot + 1)};
        commit_valid = slot == COMMIT_SLOT;
        commit_node = NODE_W'(HIT_BANK);
        choices /= 3;
        @(negedge clk);
      end
      hit_valid = '0;
      commit_valid = 1'b0;
      wait_idle("the split");
      repeat (6) @(negedge clk);
      if (!watching || free_blocks != BLOCK_W'((1 << BLOCK_W) - 2)) begin
        fail("the split did not take block 1");
      end
      early_trials += trial_early;
      late_trials += trial_late;
    end

    $display("split_zero: %0d of %0d trials failed, %0d with the parent written early and %0d with a zero write after the end",
             failed_trials, trials, early_trials, late_trials);
    if (failures == 0) begin
      $display("split_zero: PASS");
    end else begin
      $display("split_zero: FAIL, %0d checks failed", failures);
    end
    $finish;
  end

endmodule
