// Tile export

module omb_export
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,
  output logic done,
  input  logic [BLOCK_W-1:0] free_blocks,

  // node fetch
  output logic ptr_valid,
  output logic [PTR_BANKS-1:0] ptr_mask,
  output logic [PTR_ROW_W-1:0] ptr_row,
  output logic [MOM_BANKS-1:0] mom_valid,
  output logic [MOM_ROW_W-1:0] mom_row,
  input  logic [MOM_BANKS-1:0] mom_ready,
  input  logic entry_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ptr_entry_t entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic rows_valid,
  input  logic [3*S2_W-1:0] row_a,
  input  logic [3*S2_W-1:0] row_b,
  input  logic [COUNT_W+3*S1_W-1:0] row_c,
  output logic pending_read,
  output logic [NODE_W-1:0] node,
  input  logic pending,

  // tile counters
  input  logic [31:0] points_accepted,
  input  logic [23:0] points_dropped,
  input  logic [23:0] hits_dropped,
  input  logic [7:0] splits,
  input  logic [7:0] refusals,
  input  logic [7:0] full_refusals,

  // export stream
  output logic ex_valid,
  output logic [127:0] ex_data,
  output logic ex_last,
  input  logic ex_ready
);

  // Bit 0 is set only in S_NODE, S_BEATS and S_TRAILER, and the beat gates use it.
  typedef enum logic [2:0] {
    S_IDLE = 3'd0,
    S_NODE = 3'd1,
    S_FETCH = 3'd2,
    S_BEATS = 3'd3,
    S_NEXT = 3'd4,
    S_TRAILER = 3'd5,
    S_LAST = 3'd6
  } state_t;

  state_t state_q;
  logic entry_seen_q;
  logic rows_seen_q;
  logic [1:0] beat_q;
  logic [15:0] records_q;

  logic [COUNT_W-1:0] count;
  logic last_node;

  assign count = row_c[COUNT_W+3*S1_W-1:3*S1_W];
  assign pending_read = state_q != S_IDLE;
  assign ptr_row = node[NODE_W-1:3];
  assign mom_row = node[NODE_W-1:2];

  // form the beats
  logic [127:0] header;
  logic [127:0] trailer;
  logic [127:0] beat;

  always_comb begin
    header = '0;
    header[127:124] = BEAT_HEADER;
    header[123:114] = node;
    header[113:110] = entry.depth;
    header[109] = entry.internal;
    header[108] = entry.analyzed;
    header[107] = pending;
    header[106] = count == COUNT_MAX;
    header[102:96] = entry.child;
    header[47:32] = entry.lambda_max;
    header[31:16] = entry.lambda_mid;
    header[15:0] = entry.lambda_min;

    trailer = '0;
    trailer[127:124] = BEAT_TRAILER;
    trailer[119:112] = full_refusals;
    trailer[111:96] = records_q;
    trailer[95:64] = points_accepted;
    trailer[63:40] = points_dropped;
    trailer[39:16] = hits_dropped;
    trailer[15:8] = splits;
    trailer[7:0] = refusals;

    beat = '0;
    case (beat_q)
      2'd0: beat = header;
      2'd1: beat = {BEAT_SLICE_A, 4'h0, row_a};
      2'd2: beat = {BEAT_SLICE_B, 4'h0, row_b};
      default: beat = {BEAT_SLICE_C, 24'h0, row_c};
    endcase
    if (state_q == S_TRAILER) begin
      beat = trailer;
    end
  end

  // Only the output register and the second entry's valid flag see ex_ready, so the
  // state machine offers a beat whenever the second entry is empty.
  logic have_beat;
  logic offer;
  logic out_load;
  logic held_valid;
  logic [127:0] held_data;
  logic held_last;

  assign have_beat = state_q == S_BEATS || state_q == S_TRAILER;
  assign offer = have_beat && !held_valid;
  assign out_load = ex_ready || !ex_valid;

  // keep an offered beat that the output register cannot take
  // The second entry also loads in S_NODE, where held_valid stays low and nothing reads it.
  logic held_clock;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_held (
    .clk(clk),
    .enable(state_q[0] && !held_valid),
    .test_enable(scan_en),
    .gclk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_data <= beat;
    held_last <= state_q == S_TRAILER;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= !out_load && (held_valid || offer);
    end
  end

  // load the output register
  // The gate opens exactly when out_load or rst is high, so ex_ready meets one gate on its way to the
  // enable and no load mux. Without !ex_valid an empty register would wait for ex_ready, and without rst
  // a beat stalled on the port would survive a core reset.
  logic out_clock;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_out (
    .clk(clk),
    .enable(ex_ready || !ex_valid || rst),
    .test_enable(scan_en),
    .gclk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (rst) begin
      ex_valid <= 1'b0;
    end else begin
      ex_valid <= held_valid || offer;
    end
  end

  // ex_last has no reset. ex_valid is low from the first edge of a reset and holds the gate open,
  // so ex_last is 0 from the second edge.
  always_ff @(posedge out_clock) begin
    ex_data <= held_valid ? held_data : beat;
    ex_last <= held_valid ? held_last : offer && state_q == S_TRAILER;
  end

  // walk the nodes of the allocated blocks
  // Blocks 0 to 127 - free_blocks are allocated, so the last node is in block ~free_blocks.
  assign last_node = node == {~free_blocks, 3'd7};

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_IDLE;
      node <= '0;
      entry_seen_q <= 1'b0;
      rows_seen_q <= 1'b0;
      beat_q <= '0;
      records_q <= '0;
      ptr_valid <= 1'b0;
      ptr_mask <= '0;
      mom_valid <= '0;
      done <= 1'b0;
    end else begin
      ptr_valid <= 1'b0;
      done <= 1'b0;
      mom_valid <= mom_valid & ~mom_ready;

      case (state_q)
        S_IDLE: begin
          if (start) begin
            node <= '0;
            records_q <= '0;
            state_q <= S_NODE;
          end
        end

        // read the entry and the moments
        S_NODE: begin
          entry_seen_q <= 1'b0;
          rows_seen_q <= 1'b0;
          ptr_valid <= 1'b1;
          ptr_mask <= PTR_BANKS'(1) << node[2:0];
          mom_valid <= MOM_BANKS'(1) << node[1:0];
          state_q <= S_FETCH;
        end

        // send only nodes that hold points
        S_FETCH: begin
          if (entry_valid) begin
            entry_seen_q <= 1'b1;
          end
          if (rows_valid) begin
            rows_seen_q <= 1'b1;
          end
          if (entry_seen_q && rows_seen_q) begin
            beat_q <= '0;
            state_q <= count != '0 ? S_BEATS : S_NEXT;
          end
        end

        S_BEATS: begin
          if (offer) begin
            beat_q <= beat_q + 2'd1;
            if (beat_q == 2'd0) begin
              records_q <= records_q + 16'd1;
            end
            if (beat_q == 2'd3) begin
              state_q <= S_NEXT;
            end
          end
        end

        S_NEXT: begin
          node <= node + NODE_W'(1);
          state_q <= last_node ? S_TRAILER : S_NODE;
        end

        S_TRAILER: begin
          if (offer) begin
            state_q <= S_LAST;
          end
        end

        // the trailer has left the buffer
        S_LAST: begin
          if (!ex_valid && !held_valid) begin
            done <= 1'b1;
            state_q <= S_IDLE;
          end
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

endmodule
