// Point ingest

module omb_ingest
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic pt_valid,
  input  logic [63:0] pt_data,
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

  // Three places keep one beat a cycle flowing while the ready register lags by a cycle.
  localparam int QUEUE_DEPTH = 3;
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int FLAG_POINT = 48;
  localparam int FLAG_LAST = 49;
  localparam int FLAG_FIRST = 50;

  logic transfer;
  logic in_tile;
  logic beat_taken;
  logic beat_valid;
  logic [15:0] beat_x;
  logic [15:0] beat_y;
  logic [15:0] beat_z;
  logic stopped;
  logic stop_next;
  logic [COORD_W:0] quant_x;
  logic [COORD_W:0] quant_y;
  logic [COORD_W:0] quant_z;
  logic in_range;
  point_t quant_point;
  logic queue_push;
  logic queue_pop;
  logic queue_valid;
  logic [QUEUE_COUNT_W-1:0] queue_count;
  logic [QUEUE_COUNT_W+1:0] queue_bound;
  logic [LANES-1:0] lane_grant;

  // in-range flag above the tile coordinate
  function automatic logic [COORD_W:0] quantize(
    input logic [15:0] value,
    input logic [15:0] origin,
    input logic [3:0] amount
  );
    logic signed [16:0] offset;
    logic signed [16:0] scaled;
    offset = signed'({value[15], value}) - signed'({origin[15], origin});
    scaled = offset >>> amount;
    return {scaled[16:COORD_W] == '0, scaled[COORD_W-1:0]};
  endfunction

  assign transfer = pt_valid && pt_ready;

  // Between tiles, discard beats until one is marked as the first of a tile. After a
  // core reset this drops the rest of a tile whose source was not reset.
  assign beat_taken = in_tile || pt_data[FLAG_FIRST];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_tile <= 1'b0;
    end else if (transfer) begin
      in_tile <= beat_taken && !pt_data[FLAG_LAST];
    end
  end

  // capture the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      last_seen <= 1'b0;
      tile_begin <= 1'b0;
    end else begin
      beat_valid <= transfer && beat_taken && pt_data[FLAG_POINT];
      last_seen <= transfer && beat_taken && pt_data[FLAG_LAST];
      tile_begin <= transfer && !in_tile && pt_data[FLAG_FIRST];
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      beat_x <= pt_data[15:0];
      beat_y <= pt_data[31:16];
      beat_z <= pt_data[47:32];
    end
  end

  // quantize and drop points outside the tile
  assign quant_x = quantize(beat_x, origin_x, shift);
  assign quant_y = quantize(beat_y, origin_y, shift);
  assign quant_z = quantize(beat_z, origin_z, shift);
  assign in_range = quant_x[COORD_W] && quant_y[COORD_W] && quant_z[COORD_W];

  assign quant_point.x = quant_x[COORD_W-1:0];
  assign quant_point.y = quant_y[COORD_W-1:0];
  assign quant_point.z = quant_z[COORD_W-1:0];
  assign queue_push = beat_valid && in_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      point_accepted <= 1'b0;
      point_dropped <= 1'b0;
    end else begin
      point_accepted <= beat_valid && in_range;
      point_dropped <= beat_valid && !in_range;
    end
  end

  // hold accepted points for the lanes
  omb_fifo #(
    .WIDTH($bits(point_t)),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .push(queue_push),
    .push_data(quant_point),
    .pop(queue_pop),
    .valid(queue_valid),
    .head(lane_point),
    .count(queue_count)
  );

  // hand the head point to a lane with room, round-robin
  omb_rr_arbiter #(
    .WIDTH(LANES)
  ) u_lane_arbiter (
    .clk(clk),
    .rst(rst),
    .req(lane_room & {LANES{queue_valid}}),
    .grant(lane_grant)
  );

  assign lane_push = lane_grant;
  assign queue_pop = |lane_grant;

  // Stop after the last beat of the tile, until tile control has closed ingest.
  assign stop_next = (stopped && enable) || (transfer && beat_taken && pt_data[FLAG_LAST]);

  always_ff @(posedge clk) begin
    if (rst) begin
      stopped <= 1'b0;
    end else begin
      stopped <= stop_next;
    end
  end

  // Count a captured beat as queued before its range check, which keeps the
  // range check out of the ready path. One more beat may arrive while ready is high.
  assign queue_bound = (QUEUE_COUNT_W + 2)'(queue_count)
                     + (QUEUE_COUNT_W + 2)'(beat_valid)
                     + (QUEUE_COUNT_W + 2)'(transfer && pt_data[FLAG_POINT])
                     - (QUEUE_COUNT_W + 2)'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_ready <= 1'b0;
    end else begin
      pt_ready <= enable && !stop_next && queue_bound < (QUEUE_COUNT_W + 2)'(QUEUE_DEPTH);
    end
  end

  assign idle = !beat_valid && !queue_valid;

endmodule
