// Core side of the configuration and status handshakes

module omb_core_cfg
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // configuration receive
  input  config_t cfg_data,
  input  logic cfg_toggle,
  output logic cfg_ack_toggle,
  output logic cfg_valid,
  output config_t cfg_pending,
  output logic core_rst_flag,

  // status snapshot
  input  logic snap_toggle,
  output logic snap_ack_toggle,
  input  logic [31:0] status,
  output logic [31:0] snap_data
);

  // flag the reset to the AHB side
  always_ff @(posedge clk) begin
    if (rst) begin
      core_rst_flag <= 1'b1;
    end else begin
      core_rst_flag <= 1'b0;
    end
  end

  // receive a configuration set
  logic cfg_toggle_sync;
  logic cfg_arrived;

  omb_sync u_cfg_sync (
    .clk(clk),
    .rst(rst),
    .d(cfg_toggle),
    .q(cfg_toggle_sync)
  );

  assign cfg_arrived = cfg_toggle_sync != cfg_ack_toggle;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack_toggle <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (cfg_arrived) begin
      cfg_ack_toggle <= cfg_toggle_sync;
      cfg_valid <= 1'b1;
    end
  end

  // The AHB side holds cfg_data from the toggle until the acknowledge returns.
  logic pending_clock;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_pending (
    .clk(clk),
    .enable(cfg_arrived),
    .test_enable(scan_en),
    .gclk(pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    cfg_pending <= cfg_data;
  end

  // answer a snapshot request
  logic snap_toggle_sync;
  logic snap_requested;

  omb_sync u_snap_sync (
    .clk(clk),
    .rst(rst),
    .d(snap_toggle),
    .q(snap_toggle_sync)
  );

  assign snap_requested = snap_toggle_sync != snap_ack_toggle;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack_toggle <= 1'b0;
    end else if (snap_requested) begin
      snap_ack_toggle <= snap_toggle_sync;
    end
  end

  logic snapshot_clock;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_snapshot (
    .clk(clk),
    .enable(snap_requested),
    .test_enable(scan_en),
    .gclk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snap_data <= status;
  end

endmodule
