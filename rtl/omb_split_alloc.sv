// Split allocator

module omb_split_alloc
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // tree reset and analysis results
  input  logic init,
  input  logic commit_valid,
  input  logic [NODE_W-1:0] commit_node,
  input  logic [DEPTH_W-1:0] commit_depth,
  input  logic commit_split,
  input  logic [EIG_W-1:0] lambda_max,
  input  logic [EIG_W-1:0] lambda_mid,
  input  logic [EIG_W-1:0] lambda_min,
  output logic done,
  output logic split,
  output logic refusal,
  output logic refusal_full,
  output logic busy,

  // pointer writes
  output logic ptr_valid,
  output logic [PTR_BANKS-1:0] ptr_mask,
  output logic [PTR_ROW_W-1:0] ptr_row,
  output ptr_entry_t ptr_entry,

  // moment zero writes
  output logic [MOM_BANKS-1:0] mom_valid,
  output logic [MOM_BANKS-1:0][MOM_ROW_W-1:0] mom_row,
  input  logic [MOM_BANKS-1:0] mom_ready,
  input  logic [MOM_BANKS-1:0] mom_done,

  output logic [BLOCK_W-1:0] free_blocks
);

  localparam int BLOCKS = 1 << BLOCK_W;

  // take the lowest free block
  // Blocks are allocated in ascending order and only freed together at tree reset, so the
  // free list is the count of free blocks and the lowest free block is the count of used ones.
  logic free_any;
  logic [BLOCK_W-1:0] free_lowest;

  assign free_any = free_blocks != '0;
  assign free_lowest = BLOCK_W'(BLOCKS - 1) - free_blocks + BLOCK_W'(1);

  typedef enum logic [1:0] {
    S_IDLE,
    S_ZERO,
    S_PARENT
  } state_t;

  state_t state_q;
  logic initializing_q;
  logic [BLOCK_W-1:0] block_q;
  logic [MOM_BANKS-1:0] second_q;
  logic [MOM_BANKS-1:0][1:0] done_count_q;
  ptr_entry_t parent_q;
  logic [NODE_W-1:0] parent_node_q;

  assign busy = state_q != S_IDLE;

  // form the entries
  logic do_split;
  ptr_entry_t result;
  ptr_entry_t child;

  always_comb begin
    do_split = commit_split && free_any;
    result = '0;
    result.lambda_max = lambda_max;
    result.lambda_mid = lambda_mid;
    result.lambda_min = lambda_min;
    result.analyzed = 1'b1;
    result.depth = commit_depth;
    result.child = do_split ? free_lowest : '0;
    result.internal = do_split;
    child = '0;
    child.depth = init ? DEPTH_W'(1) : commit_depth + DEPTH_W'(1);
  end

  // zero rows 2b and 2b+1 of every bank
  always_comb begin
    for (int bank = 0; bank < MOM_BANKS; bank++) begin
      mom_row[bank] = {block_q, second_q[bank]};
    end
  end

  logic all_zeroed;

  always_comb begin
    all_zeroed = 1'b1;
    for (int bank = 0; bank < MOM_BANKS; bank++) begin
      all_zeroed = all_zeroed && done_count_q[bank] == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_IDLE;
      initializing_q <= 1'b0;
      block_q <= '0;
      second_q <= '0;
      done_count_q <= '0;
      parent_q <= '0;
      parent_node_q <= '0;
      free_blocks <= BLOCK_W'(BLOCKS - 1);
      mom_valid <= '0;
      ptr_valid <= 1'b0;
      ptr_mask <= '0;
      ptr_row <= '0;
      ptr_entry <= '0;
      done <= 1'b0;
      split <= 1'b0;
      refusal <= 1'b0;
      refusal_full <= 1'b0;
    end else begin
      ptr_valid <= 1'b0;
      done <= 1'b0;
      split <= 1'b0;
      refusal <= 1'b0;
      refusal_full <= 1'b0;

      // advance each bank through its two zero writes
      for (int bank = 0; bank < MOM_BANKS; bank++) begin
        if (mom_valid[bank] && mom_ready[bank]) begin
          second_q[bank] <= 1'b1;
          mom_valid[bank] <= !second_q[bank];
        end
        if (mom_done[bank]) begin
          done_count_q[bank] <= done_count_q[bank] + 2'd1;
        end
      end

      case (state_q)
        S_IDLE: begin
          parent_q <= result;
          parent_node_q <= commit_node;

          // write the children and start the zero writes
          if (init || (commit_valid && do_split)) begin
            if (init) begin
              free_blocks <= BLOCK_W'(BLOCKS - 1);
              block_q <= '0;
              ptr_row <= '0;
            end else begin
              free_blocks <= free_blocks - BLOCK_W'(1);
              split <= 1'b1;
              block_q <= free_lowest;
              ptr_row <= free_lowest;
            end
            initializing_q <= init;
            second_q <= '0;
            done_count_q <= '0;
            mom_valid <= '1;
            ptr_valid <= 1'b1;
            ptr_mask <= '1;
            ptr_entry <= child;
            state_q <= S_ZERO;

          // keep the leaf
          end else if (commit_valid) begin
            refusal <= 1'b1;
            refusal_full <= commit_split;
            ptr_valid <= 1'b1;
            ptr_mask <= PTR_BANKS'(1) << commit_node[2:0];
            ptr_row <= commit_node[NODE_W-1:3];
            ptr_entry <= result;
            state_q <= S_PARENT;
          end
        end

        // The parent turns internal only after every child row is zero, so no point can reach
        // a child before its moments are cleared.
        S_ZERO: begin
          if (all_zeroed) begin
            if (initializing_q) begin
              done <= 1'b1;
              state_q <= S_IDLE;
            end else begin
              ptr_valid <= 1'b1;
              ptr_mask <= PTR_BANKS'(1) << parent_node_q[2:0];
              ptr_row <= parent_node_q[NODE_W-1:3];
              ptr_entry <= parent_q;
              state_q <= S_PARENT;
            end
          end
        end

        S_PARENT: begin
          done <= 1'b1;
          state_q <= S_IDLE;
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

endmodule
