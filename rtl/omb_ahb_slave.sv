// AHB-Lite configuration and status registers

module omb_ahb_slave
  import omb_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_en,

  // AHB-Lite slave
  // Only word accesses are decoded, so the byte address, size and the SEQ bit are unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  // configuration send
  output config_t cfg_data,
  output logic cfg_toggle,
  input  logic cfg_ack_toggle,
  input  logic core_rst_flag,

  // status snapshot
  output logic snap_toggle,
  input  logic snap_ack_toggle,
  input  logic [31:0] snap_data
);

  // [7:0] is the revision: 0x02 from release 2.1 (the metal-only ECO 2)
  localparam logic [31:0] ID_VALUE = 32'h4f4d_4202;

  // register word addresses
  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_ORIGIN_X = 10'd1;
  localparam logic [9:0] REG_ORIGIN_Y = 10'd2;
  localparam logic [9:0] REG_ORIGIN_Z = 10'd3;
  localparam logic [9:0] REG_SHIFT = 10'd4;
  localparam logic [9:0] REG_THRESHOLD = 10'd5;
  localparam logic [9:0] REG_RATIO = 10'd6;
  localparam logic [9:0] REG_COMMIT = 10'd7;
  localparam logic [9:0] REG_STATUS = 10'd8;
  localparam logic [9:0] REG_CORE_STATUS = 10'd9;

  // register hresetn once
  logic hresetn_q;
  logic hrst;

  always_ff @(posedge hclk) begin
    hresetn_q <= hresetn;
  end

  assign hrst = !hresetn_q;

  // no wait states, always OKAY
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // synchronize the core side
  logic cfg_ack_sync;
  logic core_rst_sync;
  logic snap_ack_sync;

  omb_sync u_cfg_ack_sync (
    .clk(hclk),
    .rst(hrst),
    .d(cfg_ack_toggle),
    .q(cfg_ack_sync)
  );

  // Keep following the core reset through an AHB reset. Leaving reset with a stale 0 here
  // would start a send into a core still in reset, and the park that follows is taken by
  // the core as a second send while the next set is already being loaded.
  omb_sync u_core_rst_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(core_rst_flag),
    .q(core_rst_sync)
  );

  omb_sync u_snap_ack_sync (
    .clk(hclk),
    .rst(hrst),
    .d(snap_ack_toggle),
    .q(snap_ack_sync)
  );

  // address phase
  logic take;
  logic write_q;
  logic [9:0] addr_q;

  assign take = hsel && htrans[1] && hready;

  // The address phase resets from the pin itself, so an address phase on the first
  // edge that sees hresetn high is taken while the registers still leave reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_q <= 1'b0;
    end else begin
      write_q <= take && hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (take) begin
      addr_q <= haddr[11:2];
    end
  end

  // data phase writes
  logic write_commit;
  logic write_status;
  config_t staging;
  config_t staging_next;

  assign write_commit = write_q && (addr_q == REG_COMMIT);
  assign write_status = write_q && (addr_q == REG_STATUS);

  always_comb begin
    staging_next = staging;
    if (write_q) begin
      case (addr_q)
        REG_ORIGIN_X: staging_next.origin_x = hwdata[15:0];
        REG_ORIGIN_Y: staging_next.origin_y = hwdata[15:0];
        REG_ORIGIN_Z: staging_next.origin_z = hwdata[15:0];
        REG_SHIFT: staging_next.shift = hwdata[3:0];
        REG_THRESHOLD: staging_next.threshold = hwdata[15:0];
        REG_RATIO: staging_next.ratio = hwdata[7:0];
        default: ;
      endcase
    end
  end

  // Open on every data phase write and in reset. The write's address still picks the field.
  logic staging_clock;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_staging (
    .clk(hclk),
    .enable(write_q || hrst),
    .test_enable(scan_en),
    .gclk(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (hrst) begin
      staging <= CONFIG_RESET;
    end else begin
      staging <= staging_next;
    end
  end

  // configuration send
  logic send_wanted;
  logic send_request;
  logic send_start;
  logic send_busy;
  logic send_wanted_next;
  logic cfg_toggle_next;

  assign send_busy = cfg_toggle != cfg_ack_sync;
  assign send_request = send_wanted || write_commit;
  assign send_start = send_request && !send_busy;
  assign send_wanted_next = (send_request && !send_start) || core_rst_sync;

  // Park the request toggle at 0 while the core is in reset, where its acknowledge
  // toggle is held. Otherwise the core would take the old held set on leaving reset,
  // ahead of the set sent after the reset.
  always_comb begin
    if (core_rst_sync) begin
      cfg_toggle_next = 1'b0;
    end else if (send_start) begin
      cfg_toggle_next = !cfg_toggle;
    end else begin
      cfg_toggle_next = cfg_toggle;
    end
  end

  // Start wanting a send, so that the reset values go to the core once hresetn ends.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      send_wanted <= 1'b1;
      cfg_toggle <= 1'b0;
    end else begin
      send_wanted <= send_wanted_next;
      cfg_toggle <= cfg_toggle_next;
    end
  end

  // The held set changes only when a send starts, never in reset, so the core can never
  // sample it while it moves. Every send starts from send_wanted or a write, which open the
  // gate, and the exact condition stays in the data path.
  logic held_set_clock;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_held_set (
    .clk(hclk),
    .enable(send_wanted || write_q),
    .test_enable(scan_en),
    .gclk(held_set_clock)
  );

  always_ff @(posedge held_set_clock) begin
    if (!hrst && send_start) begin
      cfg_data <= staging;
    end
  end

  // sticky core reset status
  logic core_reset_seen;
  logic core_reset_seen_next;

  // A core reset can begin and end while the AHB side is in reset, where core_reset_seen is held at 0.
  // This flag has no reset: it records the synchronized core reset flag while hrst is high, sets
  // core_reset_seen at the first edge out of reset, and clears at that edge. At that edge it counts as
  // core_reset_seen does, so a write of 1 to STATUS in the first transfer after hresetn, the later
  // event, clears it. Only a core reset still seen on the AHB side beats the write.
  logic core_reset_in_hrst;

  always_ff @(posedge hclk) begin
    core_reset_in_hrst <= hrst && (core_reset_in_hrst || core_rst_sync);
  end

  assign core_reset_seen_next = core_rst_sync
                                || ((core_reset_seen || core_reset_in_hrst) && !(write_status && hwdata[0]));

  always_ff @(posedge hclk) begin
    if (hrst) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= core_reset_seen_next;
    end
  end

  // sticky unmapped access status, from release 2.1: set by every transfer taken at a word address above
  // CORE_STATUS, read or write, and cleared by writing 1 to STATUS [2]. A set beats a clear in the same cycle,
  // since the set comes from the later access. Like write_q it resets from the pin itself, so that a transfer
  // taken on the first edge after hresetn ends is not lost.
  logic unmapped_seen;
  logic unmapped_seen_next;
  logic unmapped_take;

  assign unmapped_take = take && (haddr[11:2] > REG_CORE_STATUS);
  assign unmapped_seen_next = unmapped_take || (unmapped_seen && !(write_status && hwdata[2]));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      unmapped_seen <= 1'b0;
    end else begin
      unmapped_seen <= unmapped_seen_next;
    end
  end

  // status snapshot
  logic snap_waiting;
  logic snap_arrived;
  logic [31:0] core_status;
  logic [31:0] core_status_next;

  assign snap_arrived = snap_waiting && (snap_ack_sync == snap_toggle);
  assign core_status_next = snap_arrived ? snap_data : core_status;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      snap_waiting <= 1'b0;
      snap_toggle <= 1'b0;
      core_status <= '0;
    end else begin
      core_status <= core_status_next;
      if (!snap_waiting || snap_arrived) begin
        snap_waiting <= 1'b1;
        snap_toggle <= !snap_toggle;
      end
    end
  end

  // Read from the values after this edge, so that a read right behind a write to the
  // same register returns the written value.
  logic take_read;
  logic progress_next;
  logic [31:0] read_value;

  assign take_read = take && !hwrite;
  assign progress_next = send_wanted_next || (cfg_toggle_next != cfg_ack_sync);

  always_comb begin
    case (haddr[11:2])
      REG_ID: read_value = ID_VALUE;
      REG_ORIGIN_X: read_value = 32'(staging_next.origin_x);
      REG_ORIGIN_Y: read_value = 32'(staging_next.origin_y);
      REG_ORIGIN_Z: read_value = 32'(staging_next.origin_z);
      REG_SHIFT: read_value = 32'(staging_next.shift);
      REG_THRESHOLD: read_value = 32'(staging_next.threshold);
      REG_RATIO: read_value = 32'(staging_next.ratio);
      REG_COMMIT: read_value = 32'(progress_next);
      REG_STATUS: read_value = {29'b0, unmapped_seen_next, progress_next, core_reset_seen_next};
      REG_CORE_STATUS: read_value = core_status_next;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (take_read) begin
      hrdata <= read_value;
    end
  end

endmodule
