// Tile control, counters and status

module omb_tile_ctrl
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // configuration
  input  logic cfg_valid,
  input  config_t cfg_pending,
  output config_t cfg_active,

  // datapath
  output logic running,
  input  logic tile_begin,
  input  logic ingest_last,
  input  logic ingest_idle,
  input  logic point_accepted,
  input  logic point_dropped,
  input  logic [LANES-1:0] lane_idle,
  input  logic router_idle,
  input  logic [MOM_BANKS-1:0] bank_idle,
  input  logic [MOM_BANKS-1:0] sat_drop,

  // analysis, allocator and export
  input  logic analysis_busy,
  input  logic any_pending,
  input  logic split,
  input  logic refusal,
  input  logic refusal_full,
  input  logic [BLOCK_W-1:0] free_blocks,
  output logic tree_init,
  input  logic tree_done,
  output logic exporting,
  output logic export_start,
  input  logic export_done,

  // tile counters
  output logic [31:0] points_accepted,
  output logic [23:0] points_dropped,
  output logic [23:0] hits_dropped,
  output logic [7:0] splits,
  output logic [7:0] refusals,
  output logic [7:0] full_refusals,

  output logic [31:0] status
);

  // S_OPEN is the only state with bits 1 and 0 set, and S_EXPORT the only one with bits
  // 2 and 1 set, so two gates decode them with one gate each.
  typedef enum logic [2:0] {
    S_TREE = 3'd0,
    S_TREE_WAIT = 3'd1,
    S_CONFIG = 3'd2,
    S_OPEN = 3'd3,
    S_RUN = 3'd4,
    S_DRAIN = 3'd5,
    S_EXPORT = 3'd6
  } state_t;

  state_t state_q;
  logic tile_start;
  logic quiet_q;
  logic [15:0] tiles_q;

  assign running = state_q == S_OPEN || state_q == S_RUN;
  assign exporting = state_q == S_EXPORT;

  // detect an empty datapath
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= ingest_idle && &lane_idle && router_idle && &bank_idle && !analysis_busy;
    end
  end

  // Report quiescence only after eight settled cycles, since a threshold crossing
  // takes a few cycles to reach the pending vector after its bank has gone idle.
  logic [2:0] settle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= '0;
    end else if (!(running && quiet_q && !any_pending)) begin
      settle_q <= '0;
    end else if (settle_q != 3'd7) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  // sequence the tile
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_TREE;
      tile_start <= 1'b0;
      tree_init <= 1'b0;
      export_start <= 1'b0;
    end else begin
      tile_start <= 1'b0;
      tree_init <= 1'b0;
      export_start <= 1'b0;

      case (state_q)
        // reset block 0, the free list and the pending vector
        S_TREE: begin
          tree_init <= 1'b1;
          state_q <= S_TREE_WAIT;
        end

        S_TREE_WAIT: begin
          if (tree_done) begin
            state_q <= S_CONFIG;
          end
        end

        S_CONFIG: begin
          if (cfg_valid) begin
            state_q <= S_OPEN;
          end
        end

        S_OPEN: begin
          if (tile_begin) begin
            tile_start <= 1'b1;
            state_q <= ingest_last ? S_DRAIN : S_RUN;
          end
        end

        S_RUN: begin
          if (ingest_last) begin
            state_q <= S_DRAIN;
          end
        end

        // wait for the last point and the analysis in progress
        S_DRAIN: begin
          if (quiet_q) begin
            export_start <= 1'b1;
            state_q <= S_EXPORT;
          end
        end

        S_EXPORT: begin
          if (export_done) begin
            state_q <= S_TREE;
          end
        end

        default: begin
          state_q <= S_TREE;
        end
      endcase
    end
  end

  // The active set follows the pending set until the first beat of the tile has
  // been taken, so that beat is quantized with the set held when it arrived.
  logic config_clock;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_config (
    .clk(clk),
    .enable(rst || (state_q[1] && state_q[0])),
    .test_enable(scan_en),
    .gclk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (rst) begin
      cfg_active <= CONFIG_RESET;
    end else if (state_q == S_OPEN && !tile_begin) begin
      cfg_active <= cfg_pending;
    end
  end

  // count the tiles exported
  logic tiles_clock;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_tiles (
    .clk(clk),
    .enable(rst || (state_q[2] && state_q[1])),
    .test_enable(scan_en),
    .gclk(tiles_clock)
  );

  always_ff @(posedge tiles_clock) begin
    if (rst) begin
      tiles_q <= '0;
    end else if (state_q == S_EXPORT && export_done) begin
      tiles_q <= tiles_q + 16'd1;
    end
  end

  // register the event pulses
  logic accepted_q;
  logic dropped_q;
  logic [MOM_BANKS-1:0] sat_drop_q;
  logic sat_any_q;
  logic [2:0] sat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q <= 1'b0;
      dropped_q <= 1'b0;
      sat_drop_q <= '0;
      sat_any_q <= 1'b0;
    end else begin
      accepted_q <= point_accepted;
      dropped_q <= point_dropped;
      sat_drop_q <= sat_drop;
      sat_any_q <= |sat_drop;
    end
  end

  always_comb begin
    sat_count = '0;
    for (int bank = 0; bank < MOM_BANKS; bank++) begin
      sat_count = sat_count + 3'(sat_drop_q[bank]);
    end
  end

  // count the tile
  logic [24:0] hits_sum;

  assign hits_sum = {1'b0, hits_dropped} + 25'(sat_count);

  // Each counter group has its own gate, opened by its events and by the clears.
  // refusal_full comes only with refusal.
  logic accepted_clock;
  logic drops_clock;
  logic events_clock;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_accepted (
    .clk(clk),
    .enable(rst || tile_start || accepted_q),
    .test_enable(scan_en),
    .gclk(accepted_clock)
  );

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_drops (
    .clk(clk),
    .enable(rst || tile_start || dropped_q || sat_any_q),
    .test_enable(scan_en),
    .gclk(drops_clock)
  );

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_events (
    .clk(clk),
    .enable(rst || tile_start || split || refusal),
    .test_enable(scan_en),
    .gclk(events_clock)
  );

  always_ff @(posedge accepted_clock) begin
    if (rst || tile_start) begin
      points_accepted <= '0;
    end else begin
      points_accepted <= points_accepted + 32'd1;
    end
  end

  always_ff @(posedge drops_clock) begin
    if (rst || tile_start) begin
      points_dropped <= '0;
      hits_dropped <= '0;
    end else begin
      if (dropped_q && !(&points_dropped)) begin
        points_dropped <= points_dropped + 24'd1;
      end
      hits_dropped <= hits_sum[24] ? '1 : hits_sum[23:0];
    end
  end

  always_ff @(posedge events_clock) begin
    if (rst || tile_start) begin
      splits <= '0;
      refusals <= '0;
      full_refusals <= '0;
    end else begin
      splits <= splits + 8'(split);
      if (refusal && !(&refusals)) begin
        refusals <= refusals + 8'd1;
      end
      if (refusal_full && !(&full_refusals)) begin
        full_refusals <= full_refusals + 8'd1;
      end
    end
  end

  // report status
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= '0;
      status[0] <= settle_q == 3'd7;
      status[1] <= running;
      status[2] <= state_q == S_DRAIN || exporting;
      status[3] <= analysis_busy;
      status[4] <= any_pending;
      status[5] <= cfg_valid;
      status[14:8] <= free_blocks;
      status[31:16] <= tiles_q;
    end
  end

  // check the full-refusal count after a core reset
  full_refusals_reset : assert property (@(posedge clk) $fell(rst) |-> full_refusals == '0);

endmodule
