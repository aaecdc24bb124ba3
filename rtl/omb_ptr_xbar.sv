// Pointer bank crossbar

module omb_ptr_xbar
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [REQS-1:0] req_valid,
  input  logic [REQS-1:0][2:0] req_bank,
  input  logic [REQS-1:0][PTR_ROW_W-1:0] req_row,
  input  logic [LANES-1:0][PTR_BANKS-1:0] lane_bank_mask,
  output logic [REQS-1:0] req_grant,
  output logic [REQS-1:0] rsp_valid,
  output logic [REQS-1:0][PTR_DATA_W-1:0] rsp_data,
  input  logic mnt_valid,
  input  logic mnt_any,
  input  logic mnt_write,
  input  logic [PTR_BANKS-1:0] mnt_bank_mask,
  input  logic [PTR_ROW_W-1:0] mnt_row,
  input  logic [PTR_DATA_W-1:0] mnt_wdata,
  output logic mnt_rvalid,
  output logic [PTR_DATA_W-1:0] mnt_rdata,
  output logic [PTR_BANKS-1:0] bank_gate,
  output logic [PTR_BANKS-1:0] bank_ce,
  output logic [PTR_BANKS-1:0] bank_we,
  output logic [PTR_BANKS-1:0][PTR_ROW_W-1:0] bank_addr,
  output logic [PTR_BANKS-1:0][PTR_DATA_W-1:0] bank_wdata,
  input  logic [PTR_BANKS-1:0][PTR_DATA_W-1:0] bank_rdata
);

  logic [PTR_BANKS-1:0] mnt_take;
  logic [PTR_BANKS-1:0][REQS-1:0] bank_req;
  logic [PTR_BANKS-1:0][REQS-1:0] favored;
  logic [PTR_BANKS-1:0][REQS-1:0] favored_req;
  logic [PTR_BANKS-1:0][REQS-1:0] first_favored;
  logic [PTR_BANKS-1:0][REQS-1:0] first_any;
  logic [PTR_BANKS-1:0][REQS-1:0] lane_pick;
  logic [PTR_BANKS-1:0][REQS-1:0] above_pick;
  logic [PTR_BANKS-1:0][REQS-1:0] bank_grant;
  logic seen_favored;
  logic seen_any;
  logic seen_pick;
  logic [PTR_BANKS-1:0][PTR_ROW_W-1:0] grant_row;
  logic [REQS-1:0][2:0] rsp_bank;
  logic [PTR_BANKS-1:0] mnt_read_bank;

  // give the maintenance port its banks
  assign mnt_take = {PTR_BANKS{mnt_valid}} & mnt_bank_mask;

  // sort requests by bank
  always_comb begin
    for (int b = 0; b < PTR_BANKS; b++) begin
      for (int i = 0; i < REQS; i++) begin
        bank_req[b][i] = req_valid[i] && req_bank[i] == 3'(b);
      end
    end
  end

  // Arbitrate each bank round-robin over the lanes' requests alone, since the maintenance request comes late
  // from control. A bank that maintenance takes drops its grant and keeps its order, as if nobody had asked.
  always_comb begin
    for (int b = 0; b < PTR_BANKS; b++) begin
      favored_req[b] = bank_req[b] & favored[b];
      seen_favored = 1'b0;
      seen_any = 1'b0;
      for (int i = 0; i < REQS; i++) begin
        first_favored[b][i] = favored_req[b][i] && !seen_favored;
        first_any[b][i] = bank_req[b][i] && !seen_any;
        seen_favored = seen_favored || favored_req[b][i];
        seen_any = seen_any || bank_req[b][i];
      end
      lane_pick[b] = (|favored_req[b]) ? first_favored[b] : first_any[b];
      seen_pick = 1'b0;
      for (int i = 0; i < REQS; i++) begin
        above_pick[b][i] = seen_pick;
        seen_pick = seen_pick || lane_pick[b][i];
      end
      bank_grant[b] = mnt_take[b] ? '0 : lane_pick[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < PTR_BANKS; b++) begin
      if (rst) begin
        favored[b] <= '0;
      end else if ((|bank_req[b]) && !mnt_take[b]) begin
        favored[b] <= above_pick[b];
      end
    end
  end

  always_comb begin
    req_grant = '0;
    for (int b = 0; b < PTR_BANKS; b++) begin
      req_grant = req_grant | bank_grant[b];
    end
  end

  // drive the banks
  always_comb begin
    for (int b = 0; b < PTR_BANKS; b++) begin
      grant_row[b] = '0;
      for (int i = 0; i < REQS; i++) begin
        grant_row[b] = grant_row[b] | ({PTR_ROW_W{bank_grant[b][i]}} & req_row[i]);
      end
      bank_ce[b] = mnt_take[b] || (|bank_grant[b]);
      bank_we[b] = mnt_take[b] && mnt_write;
      bank_addr[b] = mnt_take[b] ? mnt_row : grant_row[b];
      bank_wdata[b] = mnt_wdata;
    end
  end

  // Open a bank's clock gate for every lane request register that names the bank and for any maintenance
  // request. Both come from flops, and they cover every cycle with bank_ce high.
  always_comb begin
    bank_gate = {PTR_BANKS{mnt_any}};
    for (int lane = 0; lane < LANES; lane++) begin
      bank_gate = bank_gate | lane_bank_mask[lane];
    end
  end

  // Register the bank index of each grant, so that the raw SRAM output is
  // selected in the read cycle and registered only at the lane.
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
      mnt_rvalid <= 1'b0;
    end else begin
      rsp_valid <= req_grant;
      mnt_rvalid <= mnt_valid && !mnt_write;
    end
  end

  always_ff @(posedge clk) begin
    rsp_bank <= req_bank;
    mnt_read_bank <= mnt_bank_mask;
  end

  // return read data
  always_comb begin
    for (int i = 0; i < REQS; i++) begin
      rsp_data[i] = bank_rdata[rsp_bank[i]];
    end
    mnt_rdata = '0;
    for (int b = 0; b < PTR_BANKS; b++) begin
      mnt_rdata = mnt_rdata | ({PTR_DATA_W{mnt_read_bank[b]}} & bank_rdata[b]);
    end
  end

  // check the gates and the read data timing
  logic [PTR_BANKS-1:0] bank_read;

  assign bank_read = bank_ce & ~bank_we;

  for (genvar b = 0; b < PTR_BANKS; b++) begin : g_bank_check
    bank_clocked : assert property (@(posedge clk) disable iff (rst) bank_ce[b] |-> bank_gate[b]);
  end

  for (genvar i = 0; i < REQS; i++) begin : g_check
    rsp_after_read : assert property (@(posedge clk) disable iff (rst)
      rsp_valid[i] |-> $past(bank_read[req_bank[i]]));
  end

  mnt_after_read : assert property (@(posedge clk) disable iff (rst)
    mnt_rvalid |-> $past((mnt_bank_mask & ~bank_read) == '0));

endmodule
