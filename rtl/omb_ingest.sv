// Point ingest

module omb_ingest
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic pt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] pt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic pt_ready,
  input  logic enable,
  output logic tile_begin,
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic [15:0] origin_z,
  input  logic [3:0] shift,
  output logic last_seen,
  output logic point_accepted,
  output logic point_dropped,
  output logic idle,
  input  logic [LANES-1:0] lane_room,
  output logic [LANES-1:0] lane_push,
  output point_t lane_point
);

  // The queue covers the points in the three stages behind the pins and the beat that
  // pt_ready may take.
  localparam int QUEUE_DEPTH = 5;
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int FLAG_POINT = 48;
  localparam int FLAG_LAST = 49;
  localparam int FLAG_FIRST = 50;

  logic beat_offered;
  logic ready_seen;
  logic [15:0] beat_x;
  logic [15:0] beat_y;
  logic [15:0] beat_z;
  logic beat_point;
  logic beat_last;
  logic beat_first;
  logic beat_taken;
  logic beat_valid;
  logic in_tile;
  logic stopped;
  logic open_next;
  logic [16:0] offset_x;
  logic [16:0] offset_y;
  logic [16:0] offset_z;
  logic offset_valid;
  logic [3:0] shift_x;
  logic [3:0] shift_y;
  logic [3:0] shift_z;
  logic [COORD_W:0] quant_x;
  logic [COORD_W:0] quant_y;
  logic [COORD_W:0] quant_z;
  point_t quant_point;
  logic quant_valid;
  logic quant_in_range;
  point_t queued_point;
  logic queue_push;
  logic queue_pop;
  logic queue_valid;
  logic [QUEUE_COUNT_W-1:0] queue_count;
  logic [QUEUE_COUNT_W+1:0] queue_bound;
  logic [LANES-1:0] lane_grant;

  // difference in 17 bits
  function automatic logic [16:0] offset(
    input logic [15:0] value,
    input logic [15:0] origin
  );
    return {value[15], value} - {origin[15], origin};
  endfunction

  // in-range flag above the tile coordinate
  function automatic logic [COORD_W:0] quantize(
    input logic [16:0] value,
    input logic [3:0] amount
  );
    logic signed [16:0] scaled;
    scaled = signed'(value) >>> amount;
    return {scaled[16:COORD_W] == '0, scaled[COORD_W-1:0]};
  endfunction

  // capture the pins every cycle
  always_ff @(posedge clk) begin
    beat_offered <= pt_valid;
    beat_x <= pt_data[15:0];
    beat_y <= pt_data[31:16];
    beat_z <= pt_data[47:32];
    beat_point <= pt_data[FLAG_POINT];
    beat_last <= pt_data[FLAG_LAST];
    beat_first <= pt_data[FLAG_FIRST];
  end

  // A beat that meets a core reset on its edge is not taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= pt_ready;
    end
  end

  // Between tiles, discard beats until one is marked as the first of a tile. After a
  // core reset this drops the rest of a tile whose source was not reset.
  assign beat_valid = beat_offered && ready_seen;
  assign beat_taken = beat_valid && (in_tile || beat_first);
  assign tile_begin = beat_valid && !in_tile && beat_first;
  assign last_seen = beat_taken && beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_tile <= 1'b0;
    end else if (beat_valid) begin
      in_tile <= (in_tile || beat_first) && !beat_last;
    end
  end

  // subtract the origin with the set held at the tile's first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= beat_taken && beat_point;
    end
  end

  // The offsets and their shifts are read only behind offset_valid, so they load on
  // every beat taken at the pins, point or not.
  logic offset_clock;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_offset (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gclk(offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    offset_x <= offset(beat_x, origin_x);
    offset_y <= offset(beat_y, origin_y);
    offset_z <= offset(beat_z, origin_z);
  end

  // One copy of the shift for each axis keeps the load on each shifter's selects small.
  always_ff @(posedge offset_clock) begin
    shift_x <= shift;
    shift_y <= shift;
    shift_z <= shift;
  end

  // scale and test against the tile
  assign quant_x = quantize(offset_x, shift_x);
  assign quant_y = quantize(offset_y, shift_y);
  assign quant_z = quantize(offset_z, shift_z);

  assign quant_point.x = quant_x[COORD_W-1:0];
  assign quant_point.y = quant_y[COORD_W-1:0];
  assign quant_point.z = quant_z[COORD_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      quant_valid <= 1'b0;
    end else begin
      quant_valid <= offset_valid;
    end
  end

  logic quant_clock;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_quant (
    .clk(clk),
    .enable(offset_valid),
    .test_enable(scan_en),
    .gclk(quant_clock)
  );

  always_ff @(posedge quant_clock) begin
    quant_in_range <= quant_x[COORD_W] && quant_y[COORD_W] && quant_z[COORD_W];
    queued_point <= quant_point;
  end

  assign queue_push = quant_valid && quant_in_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      point_accepted <= 1'b0;
      point_dropped <= 1'b0;
    end else begin
      point_accepted <= quant_valid && quant_in_range;
      point_dropped <= quant_valid && !quant_in_range;
    end
  end

  // hold accepted points for the lanes in a ring
  // A push writes only the place under the write pointer and a pop moves only the read
  // pointer, so neither reaches the data registers of the other places.
  point_t [QUEUE_DEPTH-1:0] queue_entry;
  logic [QUEUE_DEPTH-1:0] queue_write;
  logic [QUEUE_DEPTH-1:0] queue_read;
  logic [QUEUE_COUNT_W-1:0] queue_count_next;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clock;
    point_t entry_q;

    omb_clock_gate #(
      .DRIVE(2)
    ) u_gate_entry (
      .clk(clk),
      .enable(queue_push && queue_write[i]),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= queued_point;
    end

    assign queue_entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= QUEUE_DEPTH'(1);
      queue_read <= QUEUE_DEPTH'(1);
    end else begin
      if (queue_push) begin
        queue_write <= {queue_write[QUEUE_DEPTH-2:0], queue_write[QUEUE_DEPTH-1]};
      end
      if (queue_pop) begin
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
      end
    end
  end

  assign queue_count_next = queue_count + QUEUE_COUNT_W'(queue_push) - QUEUE_COUNT_W'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_valid <= queue_count_next != '0;
    end
  end

  always_comb begin
    lane_point = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      lane_point = lane_point | ({$bits(point_t){queue_read[i]}} & queue_entry[i]);
    end
  end

  // hand the head point to a lane with room, round-robin
  omb_rr_arbiter #(
    .WIDTH(LANES)
  ) u_lane_arbiter (
    .clk(clk),
    .rst(rst),
    .req(lane_room & {LANES{queue_valid}}),
    .grant(lane_grant)
  );

  // The arbiter grants whenever a lane asks, so the pop needs no grant.
  assign lane_push = lane_grant;
  assign queue_pop = queue_valid && |lane_room;

  // Stop after the last beat of the tile, until tile control has closed ingest.
  always_ff @(posedge clk) begin
    if (rst) begin
      stopped <= 1'b0;
    end else begin
      stopped <= (stopped && enable) || last_seen;
    end
  end

  // Reserve a place for every point behind the port and for the beat that pt_ready
  // may take now, whose point flag the ready gate does not see.
  assign queue_bound = (QUEUE_COUNT_W + 2)'(queue_count)
                     + (QUEUE_COUNT_W + 2)'(quant_valid)
                     + (QUEUE_COUNT_W + 2)'(offset_valid)
                     + (QUEUE_COUNT_W + 2)'(beat_taken && beat_point)
                     + (QUEUE_COUNT_W + 2)'(pt_ready)
                     - (QUEUE_COUNT_W + 2)'(queue_pop);

  assign open_next = enable && !stopped && !last_seen
                  && queue_bound < (QUEUE_COUNT_W + 2)'(QUEUE_DEPTH);

  // Only pt_valid and pt_data[49] reach pt_ready within the cycle, so that it falls on
  // the edge that takes a last beat. A discarded beat with bit 49 reopens it next edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      pt_ready <= 1'b0;
    end else begin
      pt_ready <= open_next && !(pt_valid && pt_ready && pt_data[FLAG_LAST]);
    end
  end

  assign idle = !beat_valid && !offset_valid && !quant_valid && !queue_valid;

  // check the queue reservation
  queue_room : assert property (@(posedge clk) disable iff (rst)
    queue_push && !queue_pop |-> queue_count != QUEUE_COUNT_W'(QUEUE_DEPTH));

endmodule
