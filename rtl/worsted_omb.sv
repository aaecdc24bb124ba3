// Worsted-OMB octree NDT map builder

module worsted_omb
  import omb_pkg::*;
(
  // core clock and reset
  input  logic clk_core,
  input  logic rst_core_n,

  // point stream
  input  logic pt_valid,
  input  logic [63:0] pt_data,
  output logic pt_ready,

  // export stream
  output logic ex_valid,
  output logic [127:0] ex_data,
  output logic ex_last,
  input  logic ex_ready,

  // AHB-Lite slave
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // core reset
  logic rst;

  omb_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst(rst)
  );

  // configuration and status between the clocks
  config_t cfg_send;
  logic cfg_toggle;
  logic cfg_ack_toggle;
  logic core_rst_flag;
  logic snap_toggle;
  logic snap_ack_toggle;
  logic [31:0] snap_data;
  logic cfg_valid;
  config_t cfg_pending;
  config_t cfg_active;
  logic [31:0] core_status;

  omb_ahb_slave u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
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
    .cfg_data(cfg_send),
    .cfg_toggle(cfg_toggle),
    .cfg_ack_toggle(cfg_ack_toggle),
    .core_rst_flag(core_rst_flag),
    .snap_toggle(snap_toggle),
    .snap_ack_toggle(snap_ack_toggle),
    .snap_data(snap_data)
  );

  omb_core_cfg u_core_cfg (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_data(cfg_send),
    .cfg_toggle(cfg_toggle),
    .cfg_ack_toggle(cfg_ack_toggle),
    .cfg_valid(cfg_valid),
    .cfg_pending(cfg_pending),
    .core_rst_flag(core_rst_flag),
    .snap_toggle(snap_toggle),
    .snap_ack_toggle(snap_ack_toggle),
    .status(core_status),
    .snap_data(snap_data)
  );

  // ingest
  logic ingest_enable;
  logic tile_begin;
  logic ingest_last;
  logic ingest_idle;
  logic point_accepted;
  logic point_dropped;
  logic [LANES-1:0] lane_room;
  logic [LANES-1:0] lane_push;
  point_t lane_point;

  omb_ingest u_ingest (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .pt_valid(pt_valid),
    .pt_data(pt_data),
    .pt_ready(pt_ready),
    .enable(ingest_enable),
    .tile_begin(tile_begin),
    .origin_x(cfg_active.origin_x),
    .origin_y(cfg_active.origin_y),
    .origin_z(cfg_active.origin_z),
    .shift(cfg_active.shift),
    .last_seen(ingest_last),
    .point_accepted(point_accepted),
    .point_dropped(point_dropped),
    .idle(ingest_idle),
    .lane_room(lane_room),
    .lane_push(lane_push),
    .lane_point(lane_point)
  );

  // descent lanes
  logic [REQS-1:0] req_valid;
  logic [REQS-1:0][2:0] req_bank;
  logic [REQS-1:0][PTR_ROW_W-1:0] req_row;
  logic [LANES-1:0][PTR_BANKS-1:0] req_bank_mask;
  logic [REQS-1:0] req_grant;
  logic [REQS-1:0] rsp_valid;
  logic [REQS-1:0][PTR_DATA_W-1:0] rsp_data;
  logic [LANES-1:0] hit_valid;
  hit_t [LANES-1:0] hit;
  logic [LANES-1:0] hit_ready;
  logic [LANES-1:0] lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    omb_lane u_lane (
      .clk(clk_core),
      .rst(rst),
      .scan_en(scan_en),
      .push(lane_push[lane]),
      .point(lane_point),
      .room(lane_room[lane]),
      .req_valid(req_valid[2*lane +: 2]),
      .req_bank(req_bank[2*lane +: 2]),
      .req_row(req_row[2*lane +: 2]),
      .req_bank_mask(req_bank_mask[lane]),
      .req_grant(req_grant[2*lane +: 2]),
      .rsp_valid(rsp_valid[2*lane +: 2]),
      .rsp_data(rsp_data[2*lane +: 2]),
      .hit_valid(hit_valid[lane]),
      .hit(hit[lane]),
      .hit_ready(hit_ready[lane]),
      .idle(lane_idle[lane])
    );
  end

  // pointer crossbar and banks
  logic ptr_mnt_valid;
  logic ptr_mnt_any;
  logic ptr_mnt_write;
  logic [PTR_BANKS-1:0] ptr_mnt_mask;
  logic [PTR_ROW_W-1:0] ptr_mnt_row;
  logic [PTR_DATA_W-1:0] ptr_mnt_wdata;
  logic ptr_mnt_rvalid;
  logic [PTR_DATA_W-1:0] ptr_mnt_rdata;
  logic [PTR_BANKS-1:0] ptr_gate;
  logic [PTR_BANKS-1:0] ptr_ce;
  logic [PTR_BANKS-1:0] ptr_we;
  logic [PTR_BANKS-1:0][PTR_ROW_W-1:0] ptr_addr;
  logic [PTR_BANKS-1:0][PTR_DATA_W-1:0] ptr_wdata;
  logic [PTR_BANKS-1:0][PTR_DATA_W-1:0] ptr_rdata;

  omb_ptr_xbar u_ptr_xbar (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_row(req_row),
    .lane_bank_mask(req_bank_mask),
    .req_grant(req_grant),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .mnt_valid(ptr_mnt_valid),
    .mnt_any(ptr_mnt_any),
    .mnt_write(ptr_mnt_write),
    .mnt_bank_mask(ptr_mnt_mask),
    .mnt_row(ptr_mnt_row),
    .mnt_wdata(ptr_mnt_wdata),
    .mnt_rvalid(ptr_mnt_rvalid),
    .mnt_rdata(ptr_mnt_rdata),
    .bank_gate(ptr_gate),
    .bank_ce(ptr_ce),
    .bank_we(ptr_we),
    .bank_addr(ptr_addr),
    .bank_wdata(ptr_wdata),
    .bank_rdata(ptr_rdata)
  );

  for (genvar bank = 0; bank < PTR_BANKS; bank++) begin : g_ptr_bank
    omb_ptr_ram u_ram (
      .clk(clk_core),
      .scan_en(scan_en),
      .gate_enable(ptr_gate[bank]),
      .ce(ptr_ce[bank]),
      .we(ptr_we[bank]),
      .addr(ptr_addr[bank]),
      .wdata(ptr_wdata[bank]),
      .rdata(ptr_rdata[bank])
    );
  end

  // leaf router
  logic router_idle;
  logic [MOM_BANKS-1:0] bank_hit_valid;
  hit_t [MOM_BANKS-1:0] bank_hit;
  logic [MOM_BANKS-1:0] bank_hit_ready;

  omb_leaf_router u_leaf_router (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .hit_valid(hit_valid),
    .hit(hit),
    .hit_ready(hit_ready),
    .bank_valid(bank_hit_valid),
    .bank_hit(bank_hit),
    .bank_ready(bank_hit_ready),
    .idle(router_idle)
  );

  // moment banks, three slices each
  logic [MOM_BANKS-1:0] mom_mnt_valid;
  logic [MOM_BANKS-1:0] mom_mnt_zero;
  logic [MOM_BANKS-1:0][MOM_ROW_W-1:0] mom_mnt_row;
  logic [MOM_BANKS-1:0] mom_mnt_ready;
  logic [MOM_BANKS-1:0] mom_mnt_done;
  logic [MOM_BANKS-1:0][MOM_SLICES-1:0][MOM_DATA_W-1:0] mom_mnt_rdata;
  logic [MOM_BANKS-1:0] thr_valid;
  logic [MOM_BANKS-1:0][NODE_W-1:0] thr_node;
  logic [MOM_BANKS-1:0] sat_drop;
  logic [MOM_BANKS-1:0] bank_idle;

  for (genvar bank = 0; bank < MOM_BANKS; bank++) begin : g_mom_bank
    logic [MOM_SLICES-1:0] slice_hit_ready;
    logic [MOM_SLICES-1:0] slice_mnt_ready;
    logic [MOM_SLICES-1:0] slice_mnt_done;
    logic [MOM_SLICES-1:0] slice_thr_valid;
    logic [MOM_SLICES-1:0][NODE_W-1:0] slice_thr_node;
    logic [MOM_SLICES-1:0] slice_sat_drop;
    logic [MOM_SLICES-1:0] slice_idle;
    logic [MOM_SLICES-1:0] slice_sat_out;
    logic [MOM_SLICES-1:0] slice_ce;
    logic [MOM_SLICES-1:0] slice_we;
    logic [MOM_SLICES-1:0][MOM_ROW_W-1:0] slice_addr;
    logic [MOM_SLICES-1:0][MOM_DATA_W-1:0] slice_wdata;
    logic [MOM_SLICES-1:0][MOM_DATA_W-1:0] slice_rdata;

    for (genvar slice = 0; slice < MOM_SLICES; slice++) begin : g_slice
      omb_moment_slice #(
        .KIND(slice),
        .BANK(bank)
      ) u_slice (
        .clk(clk_core),
        .rst(rst),
        .scan_en(scan_en),
        .hit_valid(bank_hit_valid[bank]),
        .hit(bank_hit[bank]),
        .hit_ready(slice_hit_ready[slice]),
        .threshold(cfg_active.threshold),
        .sat_out(slice_sat_out[slice]),
        .sat_in(slice == SLICE_C ? 1'b0 : slice_sat_out[SLICE_C]),
        .mnt_valid(mom_mnt_valid[bank]),
        .mnt_zero(mom_mnt_zero[bank]),
        .mnt_row(mom_mnt_row[bank]),
        .mnt_ready(slice_mnt_ready[slice]),
        .mnt_done(slice_mnt_done[slice]),
        .mnt_rdata(mom_mnt_rdata[bank][slice]),
        .thr_valid(slice_thr_valid[slice]),
        .thr_node(slice_thr_node[slice]),
        .sat_drop(slice_sat_drop[slice]),
        .idle(slice_idle[slice]),
        .ram_ce(slice_ce[slice]),
        .ram_we(slice_we[slice]),
        .ram_addr(slice_addr[slice]),
        .ram_wdata(slice_wdata[slice]),
        .ram_rdata(slice_rdata[slice])
      );

      omb_mom_ram u_ram (
        .clk(clk_core),
        .scan_en(scan_en),
        .ce(slice_ce[slice]),
        .we(slice_we[slice]),
        .addr(slice_addr[slice]),
        .wdata(slice_wdata[slice]),
        .rdata(slice_rdata[slice])
      );
    end

    // The three slices run in lockstep, so slice C speaks for the bank.
    assign bank_hit_ready[bank] = slice_hit_ready[SLICE_C];
    assign mom_mnt_ready[bank] = slice_mnt_ready[SLICE_C];
    assign mom_mnt_done[bank] = slice_mnt_done[SLICE_C];
    assign thr_valid[bank] = slice_thr_valid[SLICE_C];
    assign thr_node[bank] = slice_thr_node[SLICE_C];
    assign sat_drop[bank] = slice_sat_drop[SLICE_C];
    assign bank_idle[bank] = slice_idle[SLICE_C];
  end

  // tile control, pending analyses, eigen unit, split allocator and export
  omb_control u_control (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_pending(cfg_pending),
    .cfg_active(cfg_active),
    .ingest_enable(ingest_enable),
    .tile_begin(tile_begin),
    .ingest_last(ingest_last),
    .ingest_idle(ingest_idle),
    .point_accepted(point_accepted),
    .point_dropped(point_dropped),
    .lane_idle(lane_idle),
    .router_idle(router_idle),
    .bank_idle(bank_idle),
    .thr_valid(thr_valid),
    .thr_node(thr_node),
    .sat_drop(sat_drop),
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
    .ex_valid(ex_valid),
    .ex_data(ex_data),
    .ex_last(ex_last),
    .ex_ready(ex_ready),
    .status(core_status)
  );

  // Scan chains are stitched in the layout; the RTL holds the ports.
  assign scan_out = '0;

endmodule
