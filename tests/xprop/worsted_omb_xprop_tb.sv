// Four-state reset check

`timescale 1ns/1ps

module worsted_omb_xprop_tb;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic pt_valid = 1'b0;
  logic [63:0] pt_data = '0;
  logic pt_ready;
  logic ex_valid;
  logic [127:0] ex_data;
  logic ex_last;
  logic ex_ready = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int fault_count = 0;
  int checked_cycles = 0;
  bit checking = 1'b0;

  worsted_omb dut (.*);

  always #0.46875 clk_core = ~clk_core;
  always #1.25 hclk = ~hclk;

  // Check control outputs on every core edge once reset has acted
  always @(posedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({pt_ready, ex_valid, ex_last})) begin
        fault_count++;
        if (fault_count <= 10) begin
          $display("unknown core control output at %0t: pt_ready=%b ex_valid=%b ex_last=%b", $time, pt_ready, ex_valid, ex_last);
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      if ($isunknown({hreadyout, hresp})) begin
        fault_count++;
        if (fault_count <= 10) begin
          $display("unknown AHB control output at %0t: hreadyout=%b hresp=%b", $time, hreadyout, hresp);
        end
      end
    end
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("0 passed, 1 failed");
    $error("XPROP FAIL: watchdog");
    $finish;
  end

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    @(posedge hclk);
    data = hrdata;
  endtask

  task automatic send_beat(input logic [63:0] beat);
    int wait_cycles = 0;
    pt_valid <= 1'b1;
    pt_data <= beat;
    @(posedge clk_core);
    while (pt_ready !== 1'b1 && wait_cycles < 2000) begin
      wait_cycles++;
      @(posedge clk_core);
    end
    if (pt_ready !== 1'b1) begin
      $display("pt_ready never rose after reset: pt_ready=%b", pt_ready);
      fault_count++;
    end
    pt_valid <= 1'b0;
  endtask

  initial begin
    $display("xprop: both resets asserted from an unknown start");
    repeat (12) @(posedge hclk);

    // Start checking once the core synchronizer has passed the reset
    checking = 1'b1;
    if (pt_ready !== 1'b0 || ex_valid !== 1'b0) begin
      $display("port open during reset: pt_ready=%b ex_valid=%b", pt_ready, ex_valid);
      fault_count++;
    end
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    $display("xprop: resets released, idle interval");
    repeat (400) @(posedge clk_core);

    // Power-up asserts both resets, so STATUS [0] reads 1, and no STATUS bit may be unknown.
    begin
      logic [31:0] status;
      ahb_read(12'h020, status);
      $display("xprop: STATUS reads %08h after power-up", status);
      if ($isunknown(status) || status[0] !== 1'b1) begin
        $display("STATUS after power-up reads %08h, expected bit 0 set and no unknown bit", status);
        fault_count++;
      end
    end

    $display("xprop: configuration commit and a short tile");
    ahb_write(12'h014, 32'd4);
    ahb_write(12'h01c, 32'd1);
    repeat (100) @(posedge clk_core);
    for (int index = 0; index < 12; index++) begin
      send_beat({(index == 0) ? 16'h0005 : 16'h0001, 16'(index * 37), 16'(index * 91), 16'(index * 53)});
    end
    send_beat({16'h0002, 48'd0});
    repeat (3000) @(posedge clk_core);

    $display("xprop: %0d cycles checked, %0d faults (unknown or stuck control outputs)", checked_cycles, fault_count);
    if (fault_count == 0) begin
      $display("1 passed, 0 failed");
      $display("XPROP PASS");
    end else begin
      $display("0 passed, 1 failed");
      $error("XPROP FAIL");
    end
    $finish;
  end

endmodule
