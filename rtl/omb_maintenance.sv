// Maintenance port select and read capture

module omb_maintenance
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic select_alloc,
  input  logic select_export,

  // split allocator writes
  input  logic alloc_ptr_valid,
  input  logic [PTR_BANKS-1:0] alloc_ptr_mask,
  input  logic [PTR_ROW_W-1:0] alloc_ptr_row,
  input  ptr_entry_t alloc_ptr_entry,
  input  logic [MOM_BANKS-1:0] alloc_mom_valid,
  input  logic [MOM_BANKS-1:0][MOM_ROW_W-1:0] alloc_mom_row,

  // analysis reads
  input  logic analysis_ptr_valid,
  input  logic [PTR_BANKS-1:0] analysis_ptr_mask,
  input  logic [PTR_ROW_W-1:0] analysis_ptr_row,
  input  logic [MOM_BANKS-1:0] analysis_mom_valid,
  input  logic [MOM_ROW_W-1:0] analysis_mom_row,

  // export reads
  input  logic export_ptr_valid,
  input  logic [PTR_BANKS-1:0] export_ptr_mask,
  input  logic [PTR_ROW_W-1:0] export_ptr_row,
  input  logic [MOM_BANKS-1:0] export_mom_valid,
  input  logic [MOM_ROW_W-1:0] export_mom_row,

  // pointer crossbar
  output logic ptr_mnt_valid,
  output logic ptr_mnt_any,
  output logic ptr_mnt_write,
  output logic [PTR_BANKS-1:0] ptr_mnt_mask,
  output logic [PTR_ROW_W-1:0] ptr_mnt_row,
  output logic [PTR_DATA_W-1:0] ptr_mnt_wdata,
  input  logic ptr_mnt_rvalid,
  input  logic [PTR_DATA_W-1:0] ptr_mnt_rdata,

  // moment banks
  output logic [MOM_BANKS-1:0] mom_mnt_valid,
  output logic [MOM_BANKS-1:0] mom_mnt_zero,
  output logic [MOM_BANKS-1:0][MOM_ROW_W-1:0] mom_mnt_row,
  input  logic [MOM_BANKS-1:0] mom_mnt_ready,
  input  logic [MOM_BANKS-1:0] mom_mnt_done,
  input  logic [MOM_BANKS-1:0][MOM_SLICES-1:0][MOM_DATA_W-1:0] mom_mnt_rdata,

  // captured read data
  output logic entry_valid,
  output ptr_entry_t entry,
  output logic rows_valid,
  output logic [3*S2_W-1:0] row_a,
  output logic [3*S2_W-1:0] row_b,
  output logic [COUNT_W+3*S1_W-1:0] row_c
);

  localparam int ROW_AB_W = 3 * S2_W;
  localparam int ROW_C_W = COUNT_W + 3 * S1_W;

  // select the owner
  // Tree reset and split writes, analysis reads and export never overlap in time, so the tile
  // state alone picks the owner.
  always_comb begin
    ptr_mnt_write = select_alloc;
    ptr_mnt_wdata = alloc_ptr_entry;
    mom_mnt_zero = {MOM_BANKS{select_alloc}};
    if (select_alloc) begin
      ptr_mnt_valid = alloc_ptr_valid;
      ptr_mnt_mask = alloc_ptr_mask;
      ptr_mnt_row = alloc_ptr_row;
      mom_mnt_valid = alloc_mom_valid;
      mom_mnt_row = alloc_mom_row;
    end else if (select_export) begin
      ptr_mnt_valid = export_ptr_valid;
      ptr_mnt_mask = export_ptr_mask;
      ptr_mnt_row = export_ptr_row;
      mom_mnt_valid = export_mom_valid;
      mom_mnt_row = {MOM_BANKS{export_mom_row}};
    end else begin
      ptr_mnt_valid = analysis_ptr_valid;
      ptr_mnt_mask = analysis_ptr_mask;
      ptr_mnt_row = analysis_ptr_row;
      mom_mnt_valid = analysis_mom_valid;
      mom_mnt_row = {MOM_BANKS{analysis_mom_row}};
    end
  end

  // The three sources' valid flags are flops, so their OR is a superset of ptr_mnt_valid one gate from
  // flops. It opens the pointer banks' clock gates, for which the selected ptr_mnt_valid comes too late.
  assign ptr_mnt_any = alloc_ptr_valid || analysis_ptr_valid || export_ptr_valid;

  // track moment reads in flight
  // Zero writes also pulse mnt_done, and their read data is unknown, so only a bank with a
  // read outstanding is captured.
  logic [MOM_BANKS-1:0] read_wait_q;
  logic [MOM_BANKS-1:0] capture;

  assign capture = mom_mnt_done & read_wait_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait_q <= '0;
    end else begin
      read_wait_q <= (read_wait_q & ~mom_mnt_done) | (mom_mnt_valid & mom_mnt_ready & ~mom_mnt_zero);
    end
  end

  // capture the pointer entry
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= ptr_mnt_rvalid;
    end
  end

  logic entry_load;

  assign entry_load = ptr_mnt_rvalid;

  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry <= ptr_mnt_rdata;
    end
  end

  // Take read data only in the cycle after a read request. The property is written without an implication,
  // which the split allocator's formal check cannot read, so it is held off until rst is known.
  entry_after_read : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !entry_load || $past(ptr_mnt_valid && !ptr_mnt_write));

  // capture the moment rows
  logic [ROW_AB_W-1:0] next_a;
  logic [ROW_AB_W-1:0] next_b;
  logic [ROW_C_W-1:0] next_c;

  always_comb begin
    next_a = '0;
    next_b = '0;
    next_c = '0;
    for (int bank = 0; bank < MOM_BANKS; bank++) begin
      next_a = next_a | ({ROW_AB_W{capture[bank]}} & mom_mnt_rdata[bank][SLICE_A][ROW_AB_W-1:0]);
      next_b = next_b | ({ROW_AB_W{capture[bank]}} & mom_mnt_rdata[bank][SLICE_B][ROW_AB_W-1:0]);
      next_c = next_c | ({ROW_C_W{capture[bank]}} & mom_mnt_rdata[bank][SLICE_C][ROW_C_W-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= |capture;
    end
  end

  always_ff @(posedge clk) begin
    if (|capture) begin
      row_a <= next_a;
      row_b <= next_b;
      row_c <= next_c;
    end
  end

endmodule
