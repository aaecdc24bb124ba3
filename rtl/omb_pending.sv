// Pending analysis vector

module omb_pending
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clear,
  input  logic [MOM_BANKS-1:0] thr_valid,
  input  logic [MOM_BANKS-1:0][NODE_W-1:0] thr_node,
  input  logic search,
  output logic [NODE_W-1:0] found_node,
  output logic take,
  input  logic read_enable,
  input  logic [NODE_W-1:0] read_node,
  output logic read_pending,
  output logic any
);

  localparam int WORDS = 32;
  localparam int WORD_W = 32;
  localparam int WORD_SEL_W = 5;
  localparam int GROUPS = 16;

  // lowest set bit as a one-hot vector
  function automatic logic [2*WORDS-1:0] lowest_one(input logic [2*WORDS-1:0] value);
    logic [2*WORDS-1:0] below;
    below = value;
    for (int step = 1; step < 2 * WORDS; step = step * 2) begin
      below = below | (below << step);
    end
    return value & ~(below << 1);
  endfunction

  // index of a one-hot vector
  function automatic logic [WORD_SEL_W:0] encode(input logic [2*WORDS-1:0] onehot);
    logic [WORD_SEL_W:0] index;
    index = '0;
    for (int i = 0; i < 2 * WORDS; i++) begin
      index = index | ({(WORD_SEL_W + 1){onehot[i]}} & (WORD_SEL_W + 1)'(i));
    end
    return index;
  endfunction

  logic [WORDS-1:0][WORD_W-1:0] pending_q;
  logic [WORDS-1:0] nonzero_q;
  logic [WORD_W-1:0] word_q;

  // register the threshold pulses
  // Bank k only ever reports nodes with n[1:0] == k, so the moment row names the node and each
  // bit of the vector has exactly one set source.
  logic [MOM_BANKS-1:0] thr_valid_q;
  logic [MOM_BANKS-1:0][MOM_ROW_W-1:0] thr_row_q;
  logic [WORDS-1:0] word_set_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      thr_valid_q <= '0;
      thr_row_q <= '0;
    end else begin
      thr_valid_q <= thr_valid;
      for (int bank = 0; bank < MOM_BANKS; bank++) begin
        thr_row_q[bank] <= thr_node[bank][NODE_W-1:2];
      end
    end
  end

  // mark the words that the registered pulses set, for the word gates
  always_ff @(posedge clk) begin
    if (rst) begin
      word_set_q <= '0;
    end else begin
      for (int word = 0; word < WORDS; word++) begin
        word_set_q[word] <= 1'b0;
        for (int bank = 0; bank < MOM_BANKS; bank++) begin
          if (thr_valid[bank] && thr_node[bank][NODE_W-1:WORD_SEL_W] == WORD_SEL_W'(word)) begin
            word_set_q[word] <= 1'b1;
          end
        end
      end
    end
  end

  // decode the set pulses
  logic [MOM_BANKS-1:0][GROUPS-1:0] set_high;
  logic [MOM_BANKS-1:0][GROUPS-1:0] set_low;

  always_comb begin
    for (int bank = 0; bank < MOM_BANKS; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        set_high[bank][group] = thr_valid_q[bank] && thr_row_q[bank][7:4] == 4'(group);
        set_low[bank][group] = thr_row_q[bank][3:0] == 4'(group);
      end
    end
  end

  // search state
  // Bit 2 is set only in S_PICK and S_FOUND, and the gate of the taken node uses it.
  typedef enum logic [2:0] {
    S_IDLE = 3'd0,
    S_LAST = 3'd1,
    S_CHOOSE = 3'd2,
    S_WORD = 3'd3,
    S_PICK = 3'd4,
    S_FOUND = 3'd5
  } state_t;

  state_t state_q;
  logic [NODE_W-1:0] last_q;
  logic [WORD_SEL_W-1:0] choice_q;
  logic full_mask_q;
  logic [WORDS-1:0] take_word_q;
  logic [WORD_W-1:0] take_bit_q;

  assign take = state_q == S_FOUND && search;

  // clear on take and on tree reset
  logic [WORDS-1:0] clear_word;
  logic [WORD_W-1:0] clear_bit;

  always_comb begin
    clear_word = {WORDS{clear}} | ({WORDS{take}} & take_word_q);
    clear_bit = {WORD_W{clear}} | take_bit_q;
  end

  // merge sets and clears
  logic [WORDS-1:0][WORD_W-1:0] pending_next;

  always_comb begin
    for (int node = 0; node < WORDS * WORD_W; node++) begin
      pending_next[node / WORD_W][node % WORD_W] =
          (set_high[node % 4][node / 64] && set_low[node % 4][(node / 4) % 16])
          || (pending_q[node / WORD_W][node % WORD_W]
              && !(clear_word[node / WORD_W] && clear_bit[node % WORD_W]));
    end
  end

  // A word changes only on its own set, on a take from it or on a clear, so each word has
  // its own gate. The set mark and the take word are flops.
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic word_clock;
    logic [WORD_W-1:0] bits_q;

    omb_clock_gate #(
      .DRIVE(2)
    ) u_gate_word (
      .clk(clk),
      .enable(rst || clear || word_set_q[word] || take_word_q[word]),
      .test_enable(scan_en),
      .gclk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (rst) begin
        bits_q <= '0;
      end else begin
        bits_q <= pending_next[word];
      end
    end

    assign pending_q[word] = bits_q;
  end

  // summarize the words
  always_ff @(posedge clk) begin
    if (rst) begin
      nonzero_q <= '0;
    end else begin
      for (int word = 0; word < WORDS; word++) begin
        nonzero_q[word] <= |pending_q[word];
      end
    end
  end

  assign any = |nonzero_q;

  // read one word
  logic [WORD_SEL_W-1:0] word_select;

  always_comb begin
    if (read_enable) begin
      word_select = read_node[NODE_W-1:WORD_SEL_W];
    end else if (state_q == S_LAST) begin
      word_select = last_q[NODE_W-1:WORD_SEL_W];
    end else begin
      word_select = choice_q;
    end
  end

  always_ff @(posedge clk) begin
    word_q <= pending_q[word_select];
  end

  // export read port
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= word_q[read_node[WORD_SEL_W-1:0]];
    end
  end

  // masks relative to the last node taken
  logic [WORD_SEL_W-1:0] last_word;
  logic [WORD_SEL_W-1:0] last_bit;
  logic [WORD_W-1:0] bits_above;
  logic [WORDS-1:0] words_above;
  logic [WORDS-1:0] words_below;

  always_comb begin
    last_word = last_q[NODE_W-1:WORD_SEL_W];
    last_bit = last_q[WORD_SEL_W-1:0];
    for (int i = 0; i < WORDS; i++) begin
      bits_above[i] = 5'(i) > last_bit;
      words_above[i] = 5'(i) > last_word;
      words_below[i] = 5'(i) < last_word;
    end
  end

  // Choose the word in ascending node order from the last node taken. The rest of the last word
  // comes first and its lower bits come last, after the search has wrapped.
  logic upper_any;
  logic [2*WORDS-1:0] word_order;
  logic [WORD_SEL_W-1:0] next_word;
  logic next_valid;
  logic next_full_mask;
  logic [WORD_SEL_W-1:0] next_choice;

  always_comb begin
    upper_any = |(word_q & bits_above);
    word_order = {nonzero_q & words_below, nonzero_q & words_above};
    next_word = WORD_SEL_W'(encode(lowest_one(word_order)));
    next_valid = 1'b1;
    next_full_mask = 1'b1;
    if (upper_any) begin
      next_full_mask = 1'b0;
      next_choice = last_word;
    end else if (|word_order) begin
      next_choice = next_word;
    end else begin
      next_choice = last_word;
      next_valid = nonzero_q[last_word];
    end
  end

  // pick the bit
  logic [WORD_W-1:0] candidates;
  logic [2*WORDS-1:0] pick_onehot;
  logic [WORD_SEL_W-1:0] pick_index;

  always_comb begin
    candidates = word_q & (full_mask_q ? {WORD_W{1'b1}} : bits_above);
    pick_onehot = lowest_one({{WORD_W{1'b0}}, candidates});
    pick_index = WORD_SEL_W'(encode(pick_onehot));
  end

  // run the search
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state_q <= S_IDLE;
      last_q <= '1;
      choice_q <= '0;
      full_mask_q <= 1'b0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (search && any) begin
            state_q <= S_LAST;
          end
        end

        S_LAST: begin
          state_q <= S_CHOOSE;
        end

        S_CHOOSE: begin
          choice_q <= next_choice;
          full_mask_q <= next_full_mask;
          state_q <= next_valid ? S_WORD : S_IDLE;
        end

        S_WORD: begin
          state_q <= S_PICK;
        end

        // A stale summary can name a word that has just emptied, so search again.
        S_PICK: begin
          if (|candidates) begin
            state_q <= S_FOUND;
          end else begin
            state_q <= S_LAST;
          end
        end

        S_FOUND: begin
          if (take) begin
            last_q <= found_node;
          end
          state_q <= S_IDLE;
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase

      // drop the search when the analysis stops asking
      if (!search) begin
        state_q <= S_IDLE;
      end
    end
  end

  // hold the node found
  // take_word_q is set only in S_FOUND, because it opens the gate of its word.
  logic take_clock;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_take (
    .clk(clk),
    .enable(rst || clear || state_q[2]),
    .test_enable(scan_en),
    .gclk(take_clock)
  );

  always_ff @(posedge take_clock) begin
    if (rst || clear) begin
      take_word_q <= '0;
      take_bit_q <= '0;
      found_node <= '0;
    end else begin
      take_word_q <= '0;
      if (state_q == S_PICK && |candidates) begin
        found_node <= {choice_q, pick_index};
        take_bit_q <= pick_onehot[WORD_W-1:0];
        if (search) begin
          take_word_q <= WORDS'(1) << choice_q;
        end
      end
    end
  end

endmodule
