// Lane check over the testbench runs

module lane_check_tb;
  import omb_pkg::*;

  // the testbench with its traffic and its own checks
  worsted_omb_tb bench ();

  initial
    $display("lane check: every lane compared with the reference lane in every cycle");

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    logic room;
    logic [1:0] req_valid;
    logic [1:0][2:0] req_bank;
    logic [1:0][PTR_ROW_W-1:0] req_row;
    logic hit_valid;
    hit_t hit;
    logic idle;
    int mismatches = 0;

    lane_ref u_ref (
      .clk(bench.dut.clk_core),
      .rst(bench.dut.rst),
      .push(bench.dut.g_lane[lane].u_lane.push),
      .point(bench.dut.g_lane[lane].u_lane.point),
      .req_grant(bench.dut.g_lane[lane].u_lane.req_grant),
      .rsp_valid(bench.dut.g_lane[lane].u_lane.rsp_valid),
      .rsp_data(bench.dut.g_lane[lane].u_lane.rsp_data),
      .hit_ready(bench.dut.g_lane[lane].u_lane.hit_ready),
      .room(room),
      .req_valid(req_valid),
      .req_bank(req_bank),
      .req_row(req_row),
      .hit_valid(hit_valid),
      .hit(hit),
      .idle(idle)
    );

    // compare between edges, once both have settled
    always @(negedge bench.dut.clk_core) begin
      if (!bench.dut.rst && mismatches < 5) begin
        if (bench.dut.g_lane[lane].u_lane.room !== room
            || bench.dut.g_lane[lane].u_lane.req_valid !== req_valid
            || bench.dut.g_lane[lane].u_lane.req_bank !== req_bank
            || bench.dut.g_lane[lane].u_lane.req_row !== req_row
            || bench.dut.g_lane[lane].u_lane.hit_valid !== hit_valid
            || bench.dut.g_lane[lane].u_lane.idle !== idle
            || (hit_valid && bench.dut.g_lane[lane].u_lane.hit !== hit)) begin
          mismatches++;
          $error("lane %0d at %0t: room %b req %b bank %h row %h hit %b %h, reference room %b req %b bank %h row %h hit %b %h",
                 lane, $time, bench.dut.g_lane[lane].u_lane.room, bench.dut.g_lane[lane].u_lane.req_valid,
                 bench.dut.g_lane[lane].u_lane.req_bank, bench.dut.g_lane[lane].u_lane.req_row,
                 bench.dut.g_lane[lane].u_lane.hit_valid, bench.dut.g_lane[lane].u_lane.hit,
                 room, req_valid, req_bank, req_row, hit_valid, hit);
        end
      end
    end
  end

endmodule
