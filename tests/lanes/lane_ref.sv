// Reference descent lane

module lane_ref
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  point_t point,
  input  logic [1:0] req_grant,
  input  logic [1:0] rsp_valid,
  input  logic [1:0][PTR_DATA_W-1:0] rsp_data,
  input  logic hit_ready,
  output logic room,
  output logic [1:0] req_valid,
  output logic [1:0][2:0] req_bank,
  output logic [1:0][PTR_ROW_W-1:0] req_row,
  output logic hit_valid,
  output hit_t hit,
  output logic idle
);

  localparam int SLOTS = 4;
  localparam int NONE = -1;

  typedef enum {EMPTY, WAIT, READ, SELECT, HIT} state_t;

  state_t state [SLOTS];
  point_t held [SLOTS];
  logic [NODE_W-1:0] node [SLOTS];
  int level [SLOTS];
  int age [SLOTS];
  int port [SLOTS];
  int offered [2];
  int arrivals;
  logic [1:0] internal;
  logic [1:0][BLOCK_W-1:0] child;

  function automatic logic [2:0] octant(point_t value, int bit_index);
    return {value.z[bit_index], value.y[bit_index], value.x[bit_index]};
  endfunction

  // oldest slot of a set, NONE for an empty set
  function automatic int oldest(logic [SLOTS-1:0] members, int ages [SLOTS]);
    int found = NONE;
    for (int i = 0; i < SLOTS; i++)
      if (members[i] && (found == NONE || ages[i] < ages[found]))
        found = i;
    return found;
  endfunction

  assign idle = !hit_valid && state[0] == EMPTY && state[1] == EMPTY && state[2] == EMPTY && state[3] == EMPTY;

  always_ff @(posedge clk) begin
    logic [SLOTS-1:0] granted;
    logic [SLOTS-1:0] descend;
    logic [SLOTS-1:0] waiting;
    logic [SLOTS-1:0] leaving;
    logic [SLOTS-1:0] other;
    logic [NODE_W-1:0] next_node [SLOTS];
    int ages [SLOTS];
    int pushed;
    int first;
    int second;
    int pick;
    logic load;

    if (rst) begin
      for (int i = 0; i < SLOTS; i++) begin
        state[i] <= EMPTY;
        age[i] <= 0;
      end
      offered <= '{NONE, NONE};
      arrivals <= 0;
      room <= 1'b1;
      req_valid <= '0;
      req_bank <= '0;
      req_row <= '0;
      hit_valid <= 1'b0;
    end else begin
      // grants for last cycle's offers
      granted = '0;
      for (int p = 0; p < 2; p++)
        if (req_grant[p] && offered[p] != NONE)
          granted[offered[p]] = 1'b1;

      // a new point goes to the lowest empty slot and is the youngest
      pushed = NONE;
      if (push)
        for (int i = SLOTS - 1; i >= 0; i--)
          if (state[i] == EMPTY)
            pushed = i;
      ages = age;
      if (pushed != NONE)
        ages[pushed] = arrivals + 1;

      // entries read last cycle and the node each slot asks for next
      for (int i = 0; i < SLOTS; i++) begin
        descend[i] = state[i] == SELECT && internal[port[i]];
        next_node[i] = node[i];
        if (i == pushed)
          next_node[i] = {BLOCK_W'(0), octant(point, COORD_W - 1)};
        else if (descend[i])
          next_node[i] = {child[port[i]], octant(held[i], COORD_W - 2 - level[i])};
        waiting[i] = (state[i] == WAIT && !granted[i]) || descend[i] || i == pushed;
        leaving[i] = state[i] == HIT || (state[i] == SELECT && !internal[port[i]]);
      end

      // oldest waiting point, then the oldest on another bank
      first = oldest(waiting, ages);
      for (int i = 0; i < SLOTS; i++)
        other[i] = waiting[i] && i != first && next_node[i][2:0] != next_node[first][2:0];
      second = first == NONE ? NONE : oldest(other, ages);
      offered <= '{first, second};
      req_valid <= {second != NONE, first != NONE};
      req_bank[0] <= first == NONE ? '0 : next_node[first][2:0];
      req_row[0] <= first == NONE ? '0 : next_node[first][NODE_W-1:3];
      req_bank[1] <= second == NONE ? '0 : next_node[second][2:0];
      req_row[1] <= second == NONE ? '0 : next_node[second][NODE_W-1:3];

      // oldest leaf to the hit register when it is free or being taken
      pick = oldest(leaving, ages);
      load = !hit_valid || hit_ready;
      if (load) begin
        hit_valid <= pick != NONE;
        if (pick != NONE)
          hit <= '{node: node[pick], depth: DEPTH_W'(level[pick] + 1), point: held[pick]};
      end

      // advance the slots
      for (int i = 0; i < SLOTS; i++) begin
        node[i] <= next_node[i];
        case (state[i])
          EMPTY:
            if (i == pushed) begin
              state[i] <= WAIT;
              held[i] <= point;
              level[i] <= 0;
              age[i] <= ages[i];
            end
          WAIT:
            if (granted[i]) begin
              state[i] <= READ;
              port[i] <= offered[1] == i ? 1 : 0;
            end
          READ:
            state[i] <= SELECT;
          SELECT:
            if (descend[i]) begin
              state[i] <= WAIT;
              level[i] <= level[i] + 1;
            end else begin
              state[i] <= (load && i == pick) ? EMPTY : HIT;
            end
          default:
            if (load && i == pick)
              state[i] <= EMPTY;
        endcase
      end
      if (pushed != NONE)
        arrivals <= arrivals + 1;

      // a slot is free next cycle if it stays empty or its leaf is taken now
      room <= 1'b0;
      for (int i = 0; i < SLOTS; i++)
        if ((state[i] == EMPTY && i != pushed) || (load && i == pick))
          room <= 1'b1;
    end

    // register the entries returned by the banks
    for (int p = 0; p < 2; p++)
      if (rsp_valid[p]) begin
        internal[p] <= rsp_data[p][0];
        child[p] <= rsp_data[p][BLOCK_W:1];
      end
  end

endmodule
