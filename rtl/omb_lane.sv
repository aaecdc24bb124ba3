// Descent lane

module omb_lane
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  point_t point,
  output logic room,
  output logic [1:0] req_valid,
  output logic [1:0][2:0] req_bank,
  output logic [1:0][PTR_ROW_W-1:0] req_row,
  output logic [PTR_BANKS-1:0] req_bank_mask,
  input  logic [1:0] req_grant,
  input  logic [1:0] rsp_valid,
  input  logic [1:0][PTR_DATA_W-1:0] rsp_data,
  output logic hit_valid,
  output hit_t hit,
  input  logic hit_ready,
  output logic idle
);

  localparam int SLOTS = 4;
  localparam int PORTS = 2;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int LEVEL_W = $clog2(MAX_DEPTH);

  // One-hot slot states, so that every state is tested by one flop on the offer paths.
  typedef enum logic [4:0] {
    SLOT_EMPTY = 5'b00001,
    SLOT_WAIT = 5'b00010,
    SLOT_READ = 5'b00100,
    SLOT_SELECT = 5'b01000,
    SLOT_HIT = 5'b10000
  } slot_state_t;

  // slot storage, level counted from 0 at the root's children
  slot_state_t slot_state [SLOTS];
  logic [SLOTS-1:0] slot_vacant;
  point_t slot_point [SLOTS];
  logic [NODE_W-1:0] slot_node [SLOTS];
  logic [LEVEL_W-1:0] slot_level [SLOTS];
  logic [2:0] slot_bank [SLOTS];
  logic [PAIRS-1:0] bank_match;
  logic [SLOTS-1:0] slot_port;
  logic [PAIRS-1:0] older_pair;

  // offered slots and the entries read for them
  logic [PORTS-1:0][SLOTS-1:0] req_slot;
  logic [PORTS-1:0] entry_internal;
  logic [PORTS-1:0][BLOCK_W-1:0] entry_child;
  logic [PORTS-1:0] entry_load;
  logic [PORTS-1:0] entry_fresh;
  logic hit_held;
  logic hit_open;

  logic [SLOTS-1:0] is_empty;
  logic [SLOTS-1:0] is_wait;
  logic [SLOTS-1:0] is_read;
  logic [SLOTS-1:0] is_select;
  logic [SLOTS-1:0] is_hit;
  logic [SLOTS-1:0] free_slot;
  logic [SLOTS-1:0] push_slot;
  logic [SLOTS-1:0] granted;
  logic [SLOTS-1:0] descend;
  logic [SLOTS-1:0] leaf;
  logic [SLOTS-1:0] stay_waiting;
  logic [SLOTS-1:0] leaving;
  logic [SLOTS-1:0] hit_pick;
  logic [SLOTS-1:0] empty_kept;
  logic [PAIRS-1:0] older_next;
  logic [SLOTS-1:0][SLOTS-1:0] older;  // older[i][j]: slot j holds the older point
  logic [SLOTS-1:0][2:0] bank_next;
  logic [SLOTS-1:0][SLOTS-1:0] same_bank;
  logic [SLOTS-1:0][NODE_W-1:0] node_child;
  logic [SLOTS-1:0] push_other_bank;
  logic [SLOTS-1:0][NODE_W-1:0] node_next;
  logic [NODE_W-1:0] push_node;
  logic seen_empty;
  hit_t hit_next;

  // next offers for each grant outcome, outcome bit p set when port p is granted
  localparam int OUTCOMES = 1 << PORTS;
  logic [OUTCOMES-1:0][SLOTS-1:0] waiting;
  logic [OUTCOMES-1:0][SLOTS-1:0][SLOTS-1:0] ahead;
  logic [OUTCOMES-1:0][SLOTS-1:0] ahead_one_bank;
  logic [OUTCOMES-1:0][PORTS-1:0][SLOTS-1:0] offer;
  logic [OUTCOMES-1:0][PORTS-1:0][2:0] offer_bank;
  logic [OUTCOMES-1:0] push_second;
  logic [OUTCOMES-1:0][PORTS-1:0][SLOTS-1:0] offer_pushed;
  logic [OUTCOMES-1:0][PORTS-1:0][2:0] offer_bank_pushed;
  logic [OUTCOMES-1:0][PORTS-1:0][SLOTS-1:0] offer_picked;
  logic [OUTCOMES-1:0][PORTS-1:0] offer_valid_picked;
  logic [OUTCOMES-1:0][PORTS-1:0][2:0] offer_bank_picked;
  logic [PORTS-1:0][SLOTS-1:0] offer_granted;
  logic [PORTS-1:0] offer_valid_granted;
  logic [PORTS-1:0][2:0] offer_bank_granted;
  logic [OUTCOMES-1:0][PTR_BANKS-1:0] offer_mask_picked;

  // next slot states and free-slot flag for a hit taken and a hit refused
  slot_state_t state_taken [SLOTS];
  slot_state_t state_refused [SLOTS];
  slot_state_t state_next [SLOTS];
  logic room_taken;
  logic room_refused;

  // index of slot pair i < j
  function automatic int pair_index(input int i, input int j);
    return i * SLOTS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // octant bits at one coordinate bit
  function automatic logic [2:0] octant(input point_t value, input logic [3:0] index);
    return {value.z[index], value.y[index], value.x[index]};
  endfunction

  // decode slot states
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      is_empty[i] = slot_state[i][0];
      is_wait[i] = slot_state[i][1];
      is_read[i] = slot_state[i][2];
      is_select[i] = slot_state[i][3];
      is_hit[i] = slot_state[i][4];
    end
  end

  // place a new point in the lowest free slot
  always_comb begin
    seen_empty = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      free_slot[i] = is_empty[i] && !seen_empty;
      seen_empty = seen_empty || is_empty[i];
    end
  end

  assign push_slot = {SLOTS{push}} & free_slot;

  // order slots by age, a new point becoming the youngest
  always_comb begin
    older = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        older[j][i] = older_pair[pair_index(i, j)];
        older[i][j] = !older_pair[pair_index(i, j)];
        older_next[pair_index(i, j)] = push_slot[j] || (!push_slot[i] && older_pair[pair_index(i, j)]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      older_pair <= '0;
    end else begin
      older_pair <= older_next;
    end
  end

  // decode the entries read last cycle
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      granted[i] = |(req_grant & {req_slot[1][i], req_slot[0][i]});
      descend[i] = is_select[i] && entry_internal[slot_port[i]];
      leaf[i] = is_select[i] && !entry_internal[slot_port[i]];
    end
  end

  // form the node each slot reads next
  assign push_node = {BLOCK_W'(0), octant(point, 4'(COORD_W - 1))};

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      node_child[i] = {entry_child[slot_port[i]], slot_bank[i]};
      node_next[i] = slot_vacant[i] ? push_node : (descend[i] ? node_child[i] : slot_node[i]);
      push_other_bank[i] = slot_bank[i] != push_node[2:0];
    end
  end

  // A slot's next bank is loaded while the slot is empty and at the end of each read, and the pairs of slots
  // that share a bank are registered with it, so that only a new point's bank is compared on the offer paths.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (is_empty[i]) begin
        bank_next[i] = push_node[2:0];
      end else if (is_read[i]) begin
        bank_next[i] = octant(slot_point[i], 4'(COORD_W - 2) - 4'(slot_level[i]));
      end else begin
        bank_next[i] = slot_bank[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_bank[i] <= bank_next[i];
      for (int j = i + 1; j < SLOTS; j++) begin
        bank_match[pair_index(i, j)] <= bank_next[i] == bank_next[j];
      end
    end
  end

  always_comb begin
    same_bank = '0;
    for (int i = 0; i < SLOTS; i++) begin
      same_bank[i][i] = 1'b1;
      for (int j = i + 1; j < SLOTS; j++) begin
        same_bank[i][j] = bank_match[pair_index(i, j)];
        same_bank[j][i] = bank_match[pair_index(i, j)];
      end
    end
  end

  // Offer the oldest waiting point, then the oldest on another bank, for every grant outcome. A slot is the
  // second offer when every older waiting slot shares one bank and that bank is not its own.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      stay_waiting[i] = (is_wait[i] && !req_slot[0][i] && !req_slot[1][i]) || descend[i];
    end
    for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
      for (int i = 0; i < SLOTS; i++) begin
        waiting[outcome][i] = stay_waiting[i]
                            || (req_slot[0][i] && !outcome[0])
                            || (req_slot[1][i] && !outcome[1]);
      end
      for (int i = 0; i < SLOTS; i++) begin
        ahead[outcome][i] = waiting[outcome] & older[i];
        ahead_one_bank[outcome][i] = 1'b1;
        for (int j = 0; j < SLOTS; j++) begin
          for (int k = j + 1; k < SLOTS; k++) begin
            if (ahead[outcome][i][j] && ahead[outcome][i][k] && !same_bank[j][k]) begin
              ahead_one_bank[outcome][i] = 1'b0;
            end
          end
        end
      end
      for (int i = 0; i < SLOTS; i++) begin
        offer[outcome][0][i] = waiting[outcome][i] && !(|ahead[outcome][i]);
        offer[outcome][1][i] = waiting[outcome][i] && (|ahead[outcome][i]) && ahead_one_bank[outcome][i]
                             && !(|(ahead[outcome][i] & same_bank[i]));
      end
    end
  end

  always_comb begin
    for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
      for (int p = 0; p < PORTS; p++) begin
        offer_bank[outcome][p] = '0;
        for (int i = 0; i < SLOTS; i++) begin
          offer_bank[outcome][p] = offer_bank[outcome][p] | ({3{offer[outcome][p][i]}} & slot_bank[i]);
        end
      end
    end
  end

  // a new point is the youngest, so it only takes a port that the older points leave free
  always_comb begin
    for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
      push_second[outcome] = !(|offer[outcome][1]) && (|(offer[outcome][0] & push_other_bank));
      offer_pushed[outcome] = offer[outcome];
      offer_bank_pushed[outcome] = offer_bank[outcome];
      if (!(|offer[outcome][0])) begin
        offer_pushed[outcome][0] = free_slot;
        offer_bank_pushed[outcome][0] = push_node[2:0];
      end else if (push_second[outcome]) begin
        offer_pushed[outcome][1] = free_slot;
        offer_bank_pushed[outcome][1] = push_node[2:0];
      end
    end
  end

  // The push from ingest and the grants from the crossbar's arbiters arrive late, so they only pick among the
  // offers formed above.
  always_comb begin
    for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
      for (int p = 0; p < PORTS; p++) begin
        offer_valid_picked[outcome][p] = push ? |offer_pushed[outcome][p] : |offer[outcome][p];
      end
    end
  end

  assign offer_picked = push ? offer_pushed : offer;
  assign offer_bank_picked = push ? offer_bank_pushed : offer_bank;
  assign offer_granted = offer_picked[req_grant];
  assign offer_valid_granted = offer_valid_picked[req_grant];
  assign offer_bank_granted = offer_bank_picked[req_grant];

  // Mark the banks that the requests will name, ahead of the grant mux, so that the pointer banks' clock gates
  // open from a register.
  always_comb begin
    for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
      offer_mask_picked[outcome] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (offer_valid_picked[outcome][p]) begin
          offer_mask_picked[outcome][offer_bank_picked[outcome][p]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
      req_slot <= '0;
      req_bank_mask <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        req_valid[p] <= offer_valid_granted[p];
        req_slot[p] <= offer_granted[p];
      end
      req_bank_mask <= offer_mask_picked[req_grant];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      req_bank[p] <= offer_bank_granted[p];
    end
  end

  // An offered slot waits on the node it asks for, so the row comes from its node register.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      req_row[p] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        req_row[p] = req_row[p] | ({PTR_ROW_W{req_slot[p][i]}} & slot_node[i][NODE_W-1:3]);
      end
    end
  end

  // register the entries returned by the banks
  assign entry_load = rsp_valid;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (entry_load[p]) begin
        entry_internal[p] <= rsp_data[p][0];
        entry_child[p] <= rsp_data[p][BLOCK_W:1];
      end
    end
  end

  // Read data is good only in the cycle after the read. A gated bank keeps its output until its next edge,
  // which another request or an open gate with ce low may give it, so a late use would often still pass.
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    entry_after_read : assert property (@(posedge clk) disable iff (rst)
      entry_load[p] |-> $past(req_valid[p] && req_grant[p]));
  end

  // pass leaves to the hit register, oldest first
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      leaving[i] = is_hit[i] || leaf[i];
    end
    for (int i = 0; i < SLOTS; i++) begin
      hit_pick[i] = leaving[i] && !(|(leaving & older[i]));
    end
  end

  always_comb begin
    hit_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (hit_pick[i]) begin
        hit_next.node = hit_next.node | slot_node[i];
        hit_next.depth = hit_next.depth | (DEPTH_W'(slot_level[i]) + 1'b1);
        hit_next.point = hit_next.point | slot_point[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid <= 1'b0;
    end else if (hit_ready) begin
      hit_valid <= |leaving;
    end else begin
      hit_valid <= hit_valid || (|leaving);
    end
  end

  // Open the hit register's gate only while a slot may leave: one that held a hit or was a leaf last cycle,
  // or one in its select cycle whose port read a leaf. hit_ready comes late from the leaf router, so it stays
  // on the hold mux.
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_held <= 1'b0;
      entry_fresh <= '0;
    end else begin
      hit_held <= |(is_hit | leaf);
      entry_fresh <= rsp_valid;
    end
  end

  assign hit_open = hit_held || (entry_fresh[0] && !entry_internal[0]) || (entry_fresh[1] && !entry_internal[1]);

  logic hit_clk;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_hit (
    .clk(clk),
    .enable(hit_open),
    .test_enable(scan_en),
    .gclk(hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    if (hit_ready || !hit_valid) begin
      hit <= hit_next;
    end
  end

  // advance each slot, as if the hit register were loaded and as if it were held
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (is_empty[i]) begin
        state_taken[i] = push_slot[i] ? SLOT_WAIT : SLOT_EMPTY;
        state_refused[i] = state_taken[i];
      end else if (is_read[i]) begin
        state_taken[i] = SLOT_SELECT;
        state_refused[i] = SLOT_SELECT;
      end else if (descend[i]) begin
        state_taken[i] = SLOT_WAIT;
        state_refused[i] = SLOT_WAIT;
      end else begin
        state_taken[i] = hit_pick[i] ? SLOT_EMPTY : SLOT_HIT;
        state_refused[i] = (hit_pick[i] && !hit_valid) ? SLOT_EMPTY : SLOT_HIT;
      end
    end
  end

  // take the late grant and hit_ready only at the last mux
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (is_wait[i]) begin
        state_next[i] = granted[i] ? SLOT_READ : SLOT_WAIT;
      end else begin
        state_next[i] = hit_ready ? state_taken[i] : state_refused[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst) begin
        slot_state[i] <= SLOT_EMPTY;
      end else begin
        slot_state[i] <= state_next[i];
      end
    end
  end

  // Every empty slot takes the head point in every cycle, pushed or not, since an empty slot holds nothing.
  // This keeps the late push off the slot registers, and slot_vacant, a copy of the empty state, carries
  // their load in place of the state flop on the offer paths.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst) begin
        slot_vacant[i] <= 1'b1;
      end else begin
        slot_vacant[i] <= state_next[i][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_node[i] <= node_next[i];
      if (slot_vacant[i]) begin
        slot_level[i] <= '0;
      end else if (descend[i]) begin
        slot_level[i] <= slot_level[i] + 1'b1;
      end
      if (is_wait[i] && granted[i]) begin
        slot_port[i] <= req_slot[1][i];
      end
    end
  end

  // load each slot's point while the slot is vacant
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic point_clk;
    point_t point_q;

    omb_clock_gate #(
      .DRIVE(2)
    ) u_gate_point (
      .clk(clk),
      .enable(slot_vacant[i]),
      .test_enable(scan_en),
      .gclk(point_clk)
    );

    always_ff @(posedge point_clk) begin
      point_q <= point;
    end

    assign slot_point[i] = point_q;
  end

  // report a free slot for the next cycle
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      empty_kept[i] = is_empty[i] && !push_slot[i];
    end
    room_taken = |(empty_kept | hit_pick);
    room_refused = hit_valid ? |empty_kept : room_taken;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b1;
    end else begin
      room <= hit_ready ? room_taken : room_refused;
    end
  end

  assign idle = (&is_empty) && !hit_valid;

endmodule
