// Split allocator zero writes against the moment banks, for SymbiYosys

module omb_split_zero_check
  import omb_pkg::*;
(
  input logic clk,
  input logic rst,

  // analysis results and tree reset
  input logic init,
  input logic commit_valid,
  input logic [NODE_W-1:0] commit_node,
  input logic [DEPTH_W-1:0] commit_depth,
  input logic commit_split,
  input logic [EIG_W-1:0] lambda_max,
  input logic [EIG_W-1:0] lambda_mid,
  input logic [EIG_W-1:0] lambda_min,

  // analysis and export reads
  input logic select_export,
  input logic [MOM_BANKS-1:0] read_valid,
  input logic [MOM_ROW_W-1:0] read_row,

  // leaf hits and SRAM read data
  input logic [MOM_BANKS-1:0] hit_valid,
  input hit_t [MOM_BANKS-1:0] hit,
  input logic [COUNT_W-1:0] threshold,
  input logic [MOM_BANKS-1:0][MOM_SLICES-1:0][MOM_DATA_W-1:0] ram_rdata
);

  // split allocator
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
    .commit_depth(commit_depth),
    .commit_split(commit_split),
    .lambda_max(lambda_max),
    .lambda_mid(lambda_mid),
    .lambda_min(lambda_min),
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

  // maintenance owner select, as in the control block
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
    .select_export(select_export),
    .alloc_ptr_valid(ptr_valid),
    .alloc_ptr_mask(ptr_mask),
    .alloc_ptr_row(ptr_row),
    .alloc_ptr_entry(ptr_entry),
    .alloc_mom_valid(alloc_mom_valid),
    .alloc_mom_row(alloc_mom_row),
    .analysis_ptr_valid(1'b0),
    .analysis_ptr_mask('0),
    .analysis_ptr_row('0),
    .analysis_mom_valid(read_valid),
    .analysis_mom_row(read_row),
    .export_ptr_valid(1'b0),
    .export_ptr_mask('0),
    .export_ptr_row('0),
    .export_mom_valid(read_valid),
    .export_mom_row(read_row),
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

  // track the allocation from the ports
  // The child write is the only pointer write with all eight banks in its mask, and split
  // rises with it for a split but not for a tree reset.
  logic child_write;
  logic publish;
  logic [BLOCK_W-1:0] block;
  logic init_open_q;
  logic init_open;
  logic [BLOCK_W:0] named_blocks;

  assign child_write = ptr_valid && &ptr_mask;
  assign publish = ptr_valid && ptr_entry.internal;
  assign block = alloc_mom_row[0][MOM_ROW_W-1:1];
  assign init_open = child_write ? !split : init_open_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_open_q <= 1'b0;
      named_blocks <= '0;
    end else begin
      init_open_q <= init_open && !done;

      if (init && !busy) begin
        named_blocks <= '0;
      end else if (done && init_open) begin
        named_blocks <= (BLOCK_W + 1)'(1);
      end else if (publish) begin
        named_blocks <= (BLOCK_W + 1)'(ptr_entry.child) + (BLOCK_W + 1)'(1);
      end
    end
  end

  // start from reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  // The analysis and the export read one row of a bank at a time. The analysis commits
  // only after its rows have arrived, and a tree reset follows the export of a drained
  // datapath, so no read is held or in flight when either starts.
  logic [MOM_BANKS*MOM_SLICES-1:0] slice_idle;

  always_comb begin
    assume ((read_valid & u_maintenance.read_wait_q) == '0);
    if (commit_valid || init) begin
      assume (read_valid == '0);
      assume (u_maintenance.read_wait_q == '0);
    end
    if (init) begin
      assume (&slice_idle);
    end
    if (commit_valid) begin
      assume (named_blocks != '0);
    end
  end

  // Count the cycles from the child write, to bound the zero-write state.
  logic [3:0] age_q;
  logic [3:0] age;

  assign age = child_write ? 4'd0 : age_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_q <= 4'd15;
    end else if (age != 4'd15) begin
      age_q <= age + 4'd1;
    end
  end

  // Relate the allocator's block to the published blocks. These hold for the original
  // and the changed allocator alike, and give the induction its hypothesis.
  logic [BLOCK_W:0] used_blocks;

  assign used_blocks = (BLOCK_W + 1)'(1 << BLOCK_W) - (BLOCK_W + 1)'(free_blocks);

  always_comb begin
    if (!rst) begin
      assert (u_alloc.state_q != 2'd3);
      if (u_alloc.state_q == 2'd1) begin
        assert (age <= 4'd11);
        assert (init_open == u_alloc.initializing_q);
        if (init_open) begin
          assert (named_blocks == '0);
          assert (block == '0);
        end else begin
          assert (named_blocks == (BLOCK_W + 1)'(block));
          assert (named_blocks + (BLOCK_W + 1)'(1) == used_blocks);
        end
      end else if (u_alloc.state_q == 2'd2) begin
        assert (!init_open);
        if (publish) begin
          assert (named_blocks + (BLOCK_W + 1)'(1) == used_blocks);
        end else begin
          assert (named_blocks == used_blocks);
        end
      end else begin
        assert (named_blocks == '0 || named_blocks == used_blocks);
        assert (!init_open || done);
      end
    end
  end

  // moment banks, three slices each
  for (genvar bank = 0; bank < MOM_BANKS; bank++) begin : g_bank
    logic [MOM_SLICES-1:0] slice_hit_ready;
    logic [MOM_SLICES-1:0] slice_mnt_ready;
    logic [MOM_SLICES-1:0] slice_mnt_done;
    logic [MOM_SLICES-1:0] slice_sat_out;

    // A point reaches only nodes of blocks whose parent has been published.
    always_comb begin
      if (hit_valid[bank]) begin
        assume (!(init && !busy));
        assume (hit[bank].node[1:0] == 2'(bank));
        assume ((BLOCK_W + 1)'(hit[bank].node[NODE_W-1:3]) < named_blocks);
      end
    end

    for (genvar slice = 0; slice < MOM_SLICES; slice++) begin : g_slice
      logic ce;
      logic we;
      logic [MOM_ROW_W-1:0] addr;
      logic [MOM_DATA_W-1:0] wdata;
      logic thr_valid;
      logic [NODE_W-1:0] thr_node;
      logic sat_drop;
      logic idle;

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
        .threshold(threshold),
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
        .ram_ce(ce),
        .ram_we(we),
        .ram_addr(addr),
        .ram_wdata(wdata),
        .ram_rdata(ram_rdata[bank][slice])
      );

      assign slice_idle[bank * MOM_SLICES + slice] = idle;

      // Every hit in the pipeline names a published block, and the slices of a bank run in
      // lockstep with slice C, whose handshake the allocator sees.
      always_comb begin
        if (!rst) begin
          if (u_slice.in_valid) begin
            assert ((BLOCK_W + 1)'(u_slice.in_row[MOM_ROW_W-1:1]) < named_blocks);
          end
          if (u_slice.rd_valid) begin
            assert ((BLOCK_W + 1)'(u_slice.rd_row[MOM_ROW_W-1:1]) < named_blocks);
          end
          if (u_slice.fetch_valid) begin
            assert ((BLOCK_W + 1)'(u_slice.fetch_row[MOM_ROW_W-1:1]) < named_blocks);
          end
          if (u_slice.add_valid) begin
            assert ((BLOCK_W + 1)'(u_slice.add_row[MOM_ROW_W-1:1]) < named_blocks);
          end
          if (u_slice.ram_we && !u_slice.zero_written) begin
            assert ((BLOCK_W + 1)'(u_slice.ram_addr[MOM_ROW_W-1:1]) < named_blocks);
          end
          assert (u_slice.in_valid == g_slice[SLICE_C].u_slice.in_valid);
          assert (u_slice.rd_valid == g_slice[SLICE_C].u_slice.rd_valid);
          assert (u_slice.fetch_valid == g_slice[SLICE_C].u_slice.fetch_valid);
          assert (u_slice.fetch_read == g_slice[SLICE_C].u_slice.fetch_read);
          assert (u_slice.add_valid == g_slice[SLICE_C].u_slice.add_valid);
          assert (u_slice.wb_live == g_slice[SLICE_C].u_slice.wb_live);
          assert (u_slice.cmd_valid == g_slice[SLICE_C].u_slice.cmd_valid);
          assert (u_slice.mnt_ready == g_slice[SLICE_C].u_slice.mnt_ready);
          assert (u_slice.mnt_wait == g_slice[SLICE_C].u_slice.mnt_wait);
          assert (u_slice.mnt_read == g_slice[SLICE_C].u_slice.mnt_read);
          assert (u_slice.mnt_capture == g_slice[SLICE_C].u_slice.mnt_capture);
          assert (u_slice.zero_written == g_slice[SLICE_C].u_slice.zero_written);
          assert (u_slice.mnt_done == g_slice[SLICE_C].u_slice.mnt_done);
          assert (u_slice.ram_ce == g_slice[SLICE_C].u_slice.ram_ce);
          assert (u_slice.ram_we == g_slice[SLICE_C].u_slice.ram_we);
          if (u_slice.in_valid) begin
            assert (u_slice.in_row == g_slice[SLICE_C].u_slice.in_row);
          end
          if (u_slice.rd_valid) begin
            assert (u_slice.rd_fwd == g_slice[SLICE_C].u_slice.rd_fwd);
            assert (u_slice.rd_row == g_slice[SLICE_C].u_slice.rd_row);
          end
          if (u_slice.fetch_valid) begin
            assert (u_slice.fetch_fwd == g_slice[SLICE_C].u_slice.fetch_fwd);
            assert (u_slice.fetch_row == g_slice[SLICE_C].u_slice.fetch_row);
          end
          if (u_slice.add_valid) begin
            assert (u_slice.add_fwd[0] == g_slice[SLICE_C].u_slice.add_fwd[0]);
            assert (u_slice.add_row == g_slice[SLICE_C].u_slice.add_row);
          end
          if (u_slice.wb_live) begin
            assert (u_slice.wb_row == g_slice[SLICE_C].u_slice.wb_row);
          end
          if (u_slice.ram_ce) begin
            assert (u_slice.ram_addr == g_slice[SLICE_C].u_slice.ram_addr);
          end
          // A zero write in the port registers writes a zero word.
          if (u_slice.zero_written) begin
            assert (u_slice.ram_ce && u_slice.ram_we && u_slice.ram_wdata == '0);
          end
          if (u_slice.cmd_valid) begin
            assert (u_slice.cmd_zero == g_slice[SLICE_C].u_slice.cmd_zero);
            assert (u_slice.cmd_row == g_slice[SLICE_C].u_slice.cmd_row);
          end
        end
      end

      // A read is held or in flight exactly while the maintenance block waits for it, and
      // never while the allocator owns the bank.
      logic read_held;

      assign read_held = (u_slice.cmd_valid && !u_slice.cmd_zero) || u_slice.mnt_read || u_slice.mnt_capture;

      always_comb begin
        if (!rst) begin
          if (read_held) begin
            assert (u_maintenance.read_wait_q[bank]);
          end
          if (u_maintenance.read_wait_q[bank]) begin
            assert (read_held || u_slice.mnt_done);
          end
          if (busy) begin
            assert (!u_maintenance.read_wait_q[bank]);
          end
        end
      end

      // Follow the two child rows of this slice's SRAM. A row is zero once a zero word
      // has been written to it since the child write, until another word is written.
      logic [1:0] zeroed;
      logic zero_held;

      assign zero_held = u_slice.cmd_valid && u_slice.cmd_zero;

      // The slice's own check that no hit in its pipeline names a row being zeroed, which
      // the script takes out of the slice because the proof's reader does not take it.
      always_comb begin
        if (!rst && u_slice.port_zero) begin
          assert (!(u_slice.in_valid && u_slice.in_row == u_slice.cmd_row));
          assert (!(u_slice.rd_valid && u_slice.rd_row == u_slice.cmd_row));
          assert (!(u_slice.fetch_valid && u_slice.fetch_row == u_slice.cmd_row));
          assert (!(u_slice.add_valid && u_slice.add_row == u_slice.cmd_row));
          assert (!(u_slice.ram_we && u_slice.ram_addr == u_slice.cmd_row));
        end
      end

      always_ff @(posedge clk) begin
        for (int half = 0; half < 2; half++) begin
          if (rst || child_write) begin
            zeroed[half] <= 1'b0;
          end else if (ce && we && addr == {block, 1'(half)}) begin
            zeroed[half] <= wdata == '0;
          end
        end
      end

      // The parent turns internal only when both child rows of every slice hold zero
      // and no zero write is still owed, so a point that follows it finds cleared rows.
      always_comb begin
        if (!rst && publish) begin
          assert (ptr_entry.child == block);
          assert (&zeroed);
          assert (!alloc_mom_valid[bank]);
          assert (!zero_held);
        end
      end

      // A tree reset ends with the rows of block 0 cleared.
      always_comb begin
        if (!rst && done && init_open) begin
          assert (block == '0);
          assert (&zeroed);
          assert (!alloc_mom_valid[bank]);
          assert (!zero_held);
        end
      end

      // With the allocator idle the bank serves reads again, so no zero write may be held
      // or reach the port, and no late done can fall into the next allocation's count.
      always_comb begin
        if (!rst && !busy) begin
          assert (!alloc_mom_valid[bank]);
          assert (!zero_held);
          assert (!u_slice.port_zero);
          assert (!u_slice.zero_written);
        end
      end
    end

    assign mom_ready[bank] = slice_mnt_ready[SLICE_C];
    assign mom_done[bank] = slice_mnt_done[SLICE_C];
  end

endmodule
