// Moment slice forwarding from the write-back register

module forward_port_tb;
  import omb_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic hit_valid;
  hit_t hit;
  logic hit_ready;
  logic mnt_valid;
  logic mnt_zero;
  logic [MOM_ROW_W-1:0] mnt_row;
  logic mnt_ready;
  logic mnt_done;
  logic [MOM_DATA_W-1:0] mnt_rdata;
  logic thr_valid;
  logic [NODE_W-1:0] thr_node;
  logic sat_out;
  logic sat_drop;
  logic idle;
  logic ram_ce;
  logic ram_we;
  logic [MOM_ROW_W-1:0] ram_addr;
  logic [MOM_DATA_W-1:0] ram_wdata;
  logic [MOM_DATA_W-1:0] ram_rdata;

  omb_moment_slice #(
    .KIND(SLICE_C),
    .BANK(0)
  ) u_slice (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .hit_valid(hit_valid),
    .hit(hit),
    .hit_ready(hit_ready),
    .threshold(16'd0),
    .sat_out(sat_out),
    .sat_in(1'b0),
    .mnt_valid(mnt_valid),
    .mnt_zero(mnt_zero),
    .mnt_row(mnt_row),
    .mnt_ready(mnt_ready),
    .mnt_done(mnt_done),
    .mnt_rdata(mnt_rdata),
    .thr_valid(thr_valid),
    .thr_node(thr_node),
    .sat_drop(sat_drop),
    .idle(idle),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata)
  );

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(ram_rdata)
  );

  // count the port's accesses
  int reads = 0;
  int writes = 0;
  int failures = 0;

  always @(posedge clk) begin
    if (!rst && ram_ce) begin
      if (ram_we) begin
        writes++;
      end else begin
        reads++;
      end
    end
  end

  task automatic command(input logic zero, input logic [MOM_ROW_W-1:0] row);
    @(negedge clk);
    mnt_valid = 1'b1;
    mnt_zero = zero;
    mnt_row = row;
    do @(posedge clk); while (!mnt_ready);
    @(negedge clk);
    mnt_valid = 1'b0;
    do @(posedge clk); while (!mnt_done);
  endtask

  task automatic send(input logic [MOM_ROW_W-1:0] row, input logic [COORD_W-1:0] x);
    @(negedge clk);
    hit_valid = 1'b1;
    hit.node = {row, 2'b00};
    hit.depth = DEPTH_W'(1);
    hit.point = '{z: 12'(3 * x), y: 12'(x + 7), x: x};
    do @(posedge clk); while (!hit_ready);
    @(negedge clk);
    hit_valid = 1'b0;
  endtask

  initial begin
    int gap;
    int sent;
    int x_sum;
    int y_sum;
    int z_sum;
    hit_valid = 1'b0;
    hit = '0;
    mnt_valid = 1'b0;
    mnt_zero = 1'b0;
    mnt_row = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // clear row 5 and let the bank settle
    command(1'b1, 8'd5);
    repeat (8) @(negedge clk);

    // One hit, then hits to the same row three and four cycles apart. Only the first
    // reads the SRAM, and every hit is written back once.
    $display("forward_port: hits to one row three and four cycles apart");
    reads = 0;
    writes = 0;
    sent = 0;
    x_sum = 0;
    y_sum = 0;
    z_sum = 0;
    for (int index = 0; index < 9; index++) begin
      gap = (index % 2 == 0) ? 2 : 3;
      send(8'd5, COORD_W'(100 + index));
      sent++;
      x_sum += 100 + index;
      y_sum += 107 + index;
      z_sum += 3 * (100 + index);
      repeat (gap) @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (reads !== 1 || writes !== sent) begin
      $display("forward_port: check failed, %0d reads and %0d writes for %0d hits, expected 1 and %0d",
               reads, writes, sent, sent);
      failures++;
    end

    // read the row back
    command(1'b0, 8'd5);
    if (mnt_rdata[99:84] !== 16'(sent) || mnt_rdata[83:56] !== 28'(x_sum) || mnt_rdata[55:28] !== 28'(y_sum)
        || mnt_rdata[27:0] !== 28'(z_sum)) begin
      $display("forward_port: check failed, row 5 holds count %0d and sums %0d %0d %0d, expected %0d and %0d %0d %0d",
               mnt_rdata[99:84], mnt_rdata[83:56], mnt_rdata[55:28], mnt_rdata[27:0], sent, x_sum, y_sum, z_sum);
      failures++;
    end

    if (failures == 0) begin
      $display("forward_port: PASS");
    end else begin
      $display("forward_port: FAIL, %0d checks failed", failures);
    end
    $finish;
  end

endmodule
