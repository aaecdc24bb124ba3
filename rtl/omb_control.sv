// Tile control, analysis, split allocator and export

module omb_control
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // configuration
  input  logic cfg_valid,
  input  config_t cfg_pending,
  output config_t cfg_active,

  // ingest and datapath state
  output logic ingest_enable,
  input  logic tile_begin,
  input  logic ingest_last,
  input  logic ingest_idle,
  input  logic point_accepted,
  input  logic point_dropped,
  input  logic [LANES-1:0] lane_idle,
  input  logic router_idle,
  input  logic [MOM_BANKS-1:0] bank_idle,
  input  logic [MOM_BANKS-1:0] thr_valid,
  input  logic [MOM_BANKS-1:0][NODE_W-1:0] thr_node,
  input  logic [MOM_BANKS-1:0] sat_drop,

  // pointer maintenance
  output logic ptr_mnt_valid,
  output logic ptr_mnt_any,
  output logic ptr_mnt_write,
  output logic [PTR_BANKS-1:0] ptr_mnt_mask,
  output logic [PTR_ROW_W-1:0] ptr_mnt_row,
  output logic [PTR_DATA_W-1:0] ptr_mnt_wdata,
  input  logic ptr_mnt_rvalid,
  input  logic [PTR_DATA_W-1:0] ptr_mnt_rdata,

  // moment maintenance
  output logic [MOM_BANKS-1:0] mom_mnt_valid,
  output logic [MOM_BANKS-1:0] mom_mnt_zero,
  output logic [MOM_BANKS-1:0][MOM_ROW_W-1:0] mom_mnt_row,
  input  logic [MOM_BANKS-1:0] mom_mnt_ready,
  input  logic [MOM_BANKS-1:0] mom_mnt_done,
  input  logic [MOM_BANKS-1:0][MOM_SLICES-1:0][MOM_DATA_W-1:0] mom_mnt_rdata,

  // export stream
  output logic ex_valid,
  output logic [127:0] ex_data,
  output logic ex_last,
  input  logic ex_ready,

  output logic [31:0] status
);

  // tile control
  logic running;
  logic analysis_busy;
  logic any_pending;
  logic split;
  logic refusal;
  logic refusal_full;
  logic [BLOCK_W-1:0] free_blocks;
  logic tree_init;
  logic alloc_done;
  logic exporting;
  logic export_start;
  logic export_done;
  logic [31:0] points_accepted;
  logic [23:0] points_dropped;
  logic [23:0] hits_dropped;
  logic [7:0] splits;
  logic [7:0] refusals;
  logic [7:0] full_refusals;

  omb_tile_ctrl u_tile_ctrl (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_pending(cfg_pending),
    .cfg_active(cfg_active),
    .running(running),
    .tile_begin(tile_begin),
    .ingest_last(ingest_last),
    .ingest_idle(ingest_idle),
    .point_accepted(point_accepted),
    .point_dropped(point_dropped),
    .lane_idle(lane_idle),
    .router_idle(router_idle),
    .bank_idle(bank_idle),
    .sat_drop(sat_drop),
    .analysis_busy(analysis_busy),
    .any_pending(any_pending),
    .split(split),
    .refusal(refusal),
    .refusal_full(refusal_full),
    .free_blocks(free_blocks),
    .tree_init(tree_init),
    .tree_done(alloc_done),
    .exporting(exporting),
    .export_start(export_start),
    .export_done(export_done),
    .points_accepted(points_accepted),
    .points_dropped(points_dropped),
    .hits_dropped(hits_dropped),
    .splits(splits),
    .refusals(refusals),
    .full_refusals(full_refusals),
    .status(status)
  );

  assign ingest_enable = running;

  // pending vector
  logic search;
  logic take;
  logic [NODE_W-1:0] take_node;
  logic pending_read;
  logic [NODE_W-1:0] export_node;
  logic pending_flag;

  omb_pending u_pending (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(tree_init),
    .thr_valid(thr_valid),
    .thr_node(thr_node),
    .search(search),
    .found_node(take_node),
    .take(take),
    .read_enable(pending_read),
    .read_node(export_node),
    .read_pending(pending_flag),
    .any(any_pending)
  );

  // maintenance ports
  logic alloc_busy;
  logic alloc_ptr_valid;
  logic [PTR_BANKS-1:0] alloc_ptr_mask;
  logic [PTR_ROW_W-1:0] alloc_ptr_row;
  ptr_entry_t alloc_ptr_entry;
  logic [MOM_BANKS-1:0] alloc_mom_valid;
  logic [MOM_BANKS-1:0][MOM_ROW_W-1:0] alloc_mom_row;
  logic analysis_ptr_valid;
  logic [PTR_BANKS-1:0] analysis_ptr_mask;
  logic [PTR_ROW_W-1:0] analysis_ptr_row;
  logic [MOM_BANKS-1:0] analysis_mom_valid;
  logic [MOM_ROW_W-1:0] analysis_mom_row;
  logic export_ptr_valid;
  logic [PTR_BANKS-1:0] export_ptr_mask;
  logic [PTR_ROW_W-1:0] export_ptr_row;
  logic [MOM_BANKS-1:0] export_mom_valid;
  logic [MOM_ROW_W-1:0] export_mom_row;
  logic entry_valid;
  ptr_entry_t entry;
  logic rows_valid;
  logic [3*S2_W-1:0] row_a;
  logic [3*S2_W-1:0] row_b;
  logic [COUNT_W+3*S1_W-1:0] row_c;

  omb_maintenance u_maintenance (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .select_alloc(alloc_busy),
    .select_export(exporting),
    .alloc_ptr_valid(alloc_ptr_valid),
    .alloc_ptr_mask(alloc_ptr_mask),
    .alloc_ptr_row(alloc_ptr_row),
    .alloc_ptr_entry(alloc_ptr_entry),
    .alloc_mom_valid(alloc_mom_valid),
    .alloc_mom_row(alloc_mom_row),
    .analysis_ptr_valid(analysis_ptr_valid),
    .analysis_ptr_mask(analysis_ptr_mask),
    .analysis_ptr_row(analysis_ptr_row),
    .analysis_mom_valid(analysis_mom_valid),
    .analysis_mom_row(analysis_mom_row),
    .export_ptr_valid(export_ptr_valid),
    .export_ptr_mask(export_ptr_mask),
    .export_ptr_row(export_ptr_row),
    .export_mom_valid(export_mom_valid),
    .export_mom_row(export_mom_row),
    .ptr_mnt_valid(ptr_mnt_valid),
    .ptr_mnt_any(ptr_mnt_any),
    .ptr_mnt_write(ptr_mnt_write),
    .ptr_mnt_mask(ptr_mnt_mask),
    .ptr_mnt_row(ptr_mnt_row),
    .ptr_mnt_wdata(ptr_mnt_wdata),
    .ptr_mnt_rvalid(ptr_mnt_rvalid),
    .ptr_mnt_rdata(ptr_mnt_rdata),
    .mom_mnt_valid(mom_mnt_valid),
    .mom_mnt_zero(mom_mnt_zero),
    .mom_mnt_row(mom_mnt_row),
    .mom_mnt_ready(mom_mnt_ready),
    .mom_mnt_done(mom_mnt_done),
    .mom_mnt_rdata(mom_mnt_rdata),
    .entry_valid(entry_valid),
    .entry(entry),
    .rows_valid(rows_valid),
    .row_a(row_a),
    .row_b(row_b),
    .row_c(row_c)
  );

  // analysis and eigen unit
  logic eigen_start;
  logic eigen_busy;
  logic [DEPTH_W-1:0] depth;
  logic eigen_done;
  logic eigen_split;
  logic [EIG_W-1:0] lambda_max;
  logic [EIG_W-1:0] lambda_mid;
  logic [EIG_W-1:0] lambda_min;
  logic commit_valid;
  logic [NODE_W-1:0] commit_node;
  logic commit_split;

  omb_analysis u_analysis (
    .clk(clk),
    .rst(rst),
    .enable(running),
    .search(search),
    .take(take),
    .take_node(take_node),
    .ptr_valid(analysis_ptr_valid),
    .ptr_mask(analysis_ptr_mask),
    .ptr_row(analysis_ptr_row),
    .mom_valid(analysis_mom_valid),
    .mom_row(analysis_mom_row),
    .mom_ready(mom_mnt_ready),
    .entry_valid(entry_valid),
    .entry_depth(entry.depth),
    .rows_valid(rows_valid),
    .eigen_start(eigen_start),
    .depth(depth),
    .eigen_done(eigen_done),
    .eigen_split(eigen_split),
    .commit_valid(commit_valid),
    .commit_node(commit_node),
    .commit_split(commit_split),
    .commit_done(alloc_done),
    .busy(analysis_busy)
  );

  // eigen inputs from the moment rows
  logic [2:0][S1_W-1:0] s1;
  logic [5:0][S2_W-1:0] s2;

  assign s1[0] = row_c[3*S1_W-1:2*S1_W];
  assign s1[1] = row_c[2*S1_W-1:S1_W];
  assign s1[2] = row_c[S1_W-1:0];
  assign s2[0] = row_a[3*S2_W-1:2*S2_W];
  assign s2[1] = row_a[2*S2_W-1:S2_W];
  assign s2[2] = row_a[S2_W-1:0];
  assign s2[3] = row_b[3*S2_W-1:2*S2_W];
  assign s2[4] = row_b[2*S2_W-1:S2_W];
  assign s2[5] = row_b[S2_W-1:0];

  omb_eigen u_eigen (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(eigen_start),
    .count(row_c[COUNT_W+3*S1_W-1:3*S1_W]),
    .s1(s1),
    .s2(s2),
    .depth(depth),
    .ratio(cfg_active.ratio),
    .busy(eigen_busy),
    .done(eigen_done),
    .lambda_max(lambda_max),
    .lambda_mid(lambda_mid),
    .lambda_min(lambda_min),
    .split(eigen_split)
  );

  // split allocator
  omb_split_alloc u_split_alloc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .init(tree_init),
    .commit_valid(commit_valid),
    .commit_node(commit_node),
    .commit_depth(depth),
    .commit_split(commit_split),
    .lambda_max(lambda_max),
    .lambda_mid(lambda_mid),
    .lambda_min(lambda_min),
    .done(alloc_done),
    .split(split),
    .refusal(refusal),
    .refusal_full(refusal_full),
    .busy(alloc_busy),
    .ptr_valid(alloc_ptr_valid),
    .ptr_mask(alloc_ptr_mask),
    .ptr_row(alloc_ptr_row),
    .ptr_entry(alloc_ptr_entry),
    .mom_valid(alloc_mom_valid),
    .mom_row(alloc_mom_row),
    .mom_ready(mom_mnt_ready),
    .mom_done(mom_mnt_done),
    .free_blocks(free_blocks)
  );

  // export
  omb_export u_export (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(export_start),
    .done(export_done),
    .free_blocks(free_blocks),
    .ptr_valid(export_ptr_valid),
    .ptr_mask(export_ptr_mask),
    .ptr_row(export_ptr_row),
    .mom_valid(export_mom_valid),
    .mom_row(export_mom_row),
    .mom_ready(mom_mnt_ready),
    .entry_valid(entry_valid),
    .entry(entry),
    .rows_valid(rows_valid),
    .row_a(row_a),
    .row_b(row_b),
    .row_c(row_c),
    .pending_read(pending_read),
    .node(export_node),
    .pending(pending_flag),
    .ex_valid(ex_valid),
    .ex_data(ex_data),
    .ex_last(ex_last),
    .ex_ready(ex_ready),
    .points_accepted(points_accepted),
    .points_dropped(points_dropped),
    .hits_dropped(hits_dropped),
    .splits(splits),
    .refusals(refusals),
    .full_refusals(full_refusals)
  );

endmodule
