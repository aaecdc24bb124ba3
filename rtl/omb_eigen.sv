// Eigen unit

module omb_eigen
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic start,
  input  logic [COUNT_W-1:0] count,
  input  logic [2:0][S1_W-1:0] s1,
  input  logic [5:0][S2_W-1:0] s2,
  input  logic [DEPTH_W-1:0] depth,
  input  logic [7:0] ratio,

  output logic busy,
  output logic done,
  output logic [EIG_W-1:0] lambda_max,
  output logic [EIG_W-1:0] lambda_mid,
  output logic [EIG_W-1:0] lambda_min,
  output logic split
);

  localparam int MATRIX_W = 57;
  localparam int ELEMENT_W = 22;
  localparam int CORDIC_W = 24;
  localparam int ANGLE_W = 15;
  localparam int PRECISION = 13;
  localparam int FRACTION = 6;
  localparam int ITERATIONS = 12;
  localparam int GAIN_STEPS = 5;
  localparam int SWEEPS = 3;

  // Booth digits per operand: 16-bit count, 28-bit first moment, 8-bit ratio
  localparam int COUNT_DIGITS = 9;
  localparam int PRODUCT_DIGITS = COUNT_DIGITS + 15;
  localparam int RATIO_DIGITS = 5;

  typedef enum logic [3:0] {
    IDLE,
    SCATTER,
    SCATTER_LAST,
    ENCODE,
    NORMALIZE,
    PAIR_LOAD,
    PAIR_FOLD,
    VECTOR,
    RADIUS_GAIN,
    DIAGONAL,
    ROTATE,
    ROTATE_GAIN,
    PAIR_WRITE,
    ROUND,
    RATIO,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;
  logic [4:0] step;
  logic [4:0] step_next;
  logic [2:0] element_index;
  logic [2:0] element_index_next;
  logic [1:0] pair;
  logic [1:0] pair_next;
  logic [1:0] sweep;
  logic [1:0] sweep_next;
  logic busy_next;
  logic done_next;
  logic accept;

  assign accept = start && !busy;

  // next state of the sequencer
  always_comb begin
    state_next = state;
    step_next = step + 5'd1;
    element_index_next = element_index;
    pair_next = pair;
    sweep_next = sweep;
    busy_next = busy;
    done_next = 1'b0;
    case (state)
      IDLE: begin
        step_next = '0;
        element_index_next = '0;
        if (accept) begin
          state_next = SCATTER;
          busy_next = 1'b1;
        end
      end
      SCATTER: begin
        if (step == 5'(PRODUCT_DIGITS - 1)) begin
          step_next = '0;
          element_index_next = element_index + 3'd1;
          if (element_index == 3'd5) begin
            state_next = SCATTER_LAST;
          end
        end
      end
      // wait for the last element's sum
      SCATTER_LAST: begin
        if (step == 5'd2) begin
          state_next = ENCODE;
        end
      end
      ENCODE: begin
        state_next = NORMALIZE;
        step_next = '0;
      end
      NORMALIZE: begin
        if (step == 5'd5) begin
          state_next = PAIR_LOAD;
          pair_next = '0;
          sweep_next = '0;
        end
      end
      PAIR_LOAD: begin
        state_next = PAIR_FOLD;
      end
      PAIR_FOLD: begin
        state_next = VECTOR;
        step_next = '0;
      end
      VECTOR: begin
        if (step == 5'(ITERATIONS - 1)) begin
          state_next = RADIUS_GAIN;
          step_next = '0;
        end
      end
      RADIUS_GAIN: begin
        if (step == 5'(GAIN_STEPS - 1)) begin
          state_next = DIAGONAL;
        end
      end
      DIAGONAL: begin
        state_next = ROTATE;
        step_next = '0;
      end
      ROTATE: begin
        if (step == 5'(ITERATIONS - 1)) begin
          state_next = ROTATE_GAIN;
          step_next = '0;
        end
      end
      ROTATE_GAIN: begin
        if (step == 5'(GAIN_STEPS - 1)) begin
          state_next = PAIR_WRITE;
        end
      end
      PAIR_WRITE: begin
        state_next = PAIR_LOAD;
        pair_next = pair + 2'd1;
        if (pair == 2'd2) begin
          pair_next = '0;
          sweep_next = sweep + 2'd1;
          if (sweep == 2'(SWEEPS - 1)) begin
            state_next = ROUND;
          end
        end
      end
      ROUND: begin
        state_next = RATIO;
        step_next = '0;
      end
      // the digits, then two cycles for the sum
      RATIO: begin
        if (step == 5'(RATIO_DIGITS + 1)) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        state_next = IDLE;
        busy_next = 1'b0;
        done_next = 1'b1;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // sequencer, on the free-running clock so that done can fall
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= '0;
      element_index <= '0;
      pair <= '0;
      sweep <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      state <= state_next;
      step <= step_next;
      element_index <= element_index_next;
      pair <= pair_next;
      sweep <= sweep_next;
      busy <= busy_next;
      done <= done_next;
    end
  end

  // Decode the datapath controls a cycle ahead from the next state, so that
  // they leave flops.
  logic scatter_step;
  logic count_load;
  logic element_load;
  logic first_step;
  logic rotate_file;
  logic collect;
  logic normalizing;
  logic encoding;
  logic pair_load;
  logic pair_fold;
  logic write_upper;
  logic write_lower;
  logic write_rotated;
  logic rounding;
  logic ratio_step;
  logic ratio_base;
  logic finishing;

  always_ff @(posedge clk) begin
    if (rst) begin
      scatter_step <= 1'b0;
      count_load <= 1'b0;
      element_load <= 1'b0;
      first_step <= 1'b0;
      rotate_file <= 1'b0;
      collect <= 1'b0;
      normalizing <= 1'b0;
      encoding <= 1'b0;
      pair_load <= 1'b0;
      pair_fold <= 1'b0;
      write_upper <= 1'b0;
      write_lower <= 1'b0;
      write_rotated <= 1'b0;
      rounding <= 1'b0;
      ratio_step <= 1'b0;
      ratio_base <= 1'b0;
      finishing <= 1'b0;
    end else begin
      scatter_step <= state_next == SCATTER;
      count_load <= state_next == SCATTER && step_next == 5'(COUNT_DIGITS - 1);
      element_load <= state_next == SCATTER && step_next == 5'(PRODUCT_DIGITS - 1);
      first_step <= step_next == 5'd0;
      // The file shifts at step 2 of a product, when acc holds the element before.
      rotate_file <= ((state_next == SCATTER || state_next == SCATTER_LAST) && step_next == 5'd2) || state_next == NORMALIZE;
      collect <= (state_next == SCATTER || state_next == SCATTER_LAST) && step_next == 5'd2 && element_index_next != 3'd0;
      normalizing <= state_next == NORMALIZE;
      encoding <= state_next == ENCODE;
      pair_load <= state_next == PAIR_LOAD;
      pair_fold <= state_next == PAIR_FOLD;
      write_upper <= state_next == DIAGONAL;
      write_lower <= state_next == ROTATE && step_next == 5'd0;
      write_rotated <= state_next == PAIR_WRITE;
      rounding <= state_next == ROUND;
      ratio_step <= state_next == RATIO && step_next < 5'(RATIO_DIGITS);
      // A copy of ratio_step for the base, to split its loads.
      ratio_base <= state_next == RATIO && step_next < 5'(RATIO_DIGITS);
      finishing <= state_next == FINISH;
    end
  end

  // Gate the datapath clock outside an analysis. Reset opens the gate so
  // that the result registers take their synchronous reset.
  logic datapath_clk;

  omb_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start || busy || rst),
    .test_enable(scan_en),
    .gclk(datapath_clk)
  );

  // operands held for the analysis
  logic [COUNT_W-1:0] count_held;
  logic [2:0][S1_W-1:0] s1_held;
  logic [DEPTH_W-1:0] depth_held;
  logic [7:0] ratio_held;

  always_ff @(posedge datapath_clk) begin
    if (accept) begin
      count_held <= count;
      s1_held <= s1;
      depth_held <= depth;
      ratio_held <= ratio;
    end
  end

  // Matrix elements in the order xx, yy, zz, xy, xz, yz. They hold the
  // second moments, then the scatter matrix, then the normalized elements
  // in their low ELEMENT_W bits.
  logic [MATRIX_W-1:0] element [6];

  // first moments of each product
  logic [S1_W-1:0] row_moment;
  logic [S1_W-1:0] column_moment;

  always_comb begin
    case (element_index)
      3'd0: begin
        row_moment = s1_held[0];
        column_moment = s1_held[0];
      end
      3'd1: begin
        row_moment = s1_held[1];
        column_moment = s1_held[1];
      end
      3'd2: begin
        row_moment = s1_held[2];
        column_moment = s1_held[2];
      end
      3'd3: begin
        row_moment = s1_held[0];
        column_moment = s1_held[1];
      end
      3'd4: begin
        row_moment = s1_held[0];
        column_moment = s1_held[2];
      end
      default: begin
        row_moment = s1_held[1];
        column_moment = s1_held[2];
      end
    endcase
  end

  // scatter matrix M = n * S2 - S1 * S1^T, one element per PRODUCT_DIGITS cycles
  logic mac_load;
  logic mac_subtract;
  logic [MATRIX_W-1:0] mac_multiplicand;
  logic [S1_W-1:0] mac_multiplier;
  logic mac_step;
  logic mac_first;
  logic [MATRIX_W-1:0] mac_base;
  logic [MATRIX_W-1:0] acc;

  logic [EIG_W-1:0] sorted_max;
  logic [EIG_W-1:0] sorted_mid;
  logic [EIG_W-1:0] sorted_min;

  // accept comes only in IDLE, where the others are low
  always_comb begin
    mac_load = accept;
    mac_subtract = 1'b0;
    mac_multiplicand = MATRIX_W'(s2[0]);
    mac_multiplier = S1_W'(count);
    mac_step = scatter_step || ratio_step;
    mac_first = first_step;
    mac_base = '0;
    if (count_load) begin
      mac_load = 1'b1;
      mac_subtract = 1'b1;
      mac_multiplicand = MATRIX_W'(row_moment);
      mac_multiplier = column_moment;
    end else if (element_load) begin
      mac_load = 1'b1;
      mac_multiplicand = element[0];
      mac_multiplier = S1_W'(count_held);
    end else if (rounding) begin
      mac_load = 1'b1;
      mac_subtract = 1'b1;
      mac_multiplicand = MATRIX_W'(signed'(sorted_max));
      mac_multiplier = S1_W'(ratio_held);
    end
    if (ratio_base) begin
      mac_base = MATRIX_W'(signed'({lambda_min, 8'd0}));
    end
  end

  omb_eigen_mac #(
    .WIDTH(MATRIX_W),
    .MULTIPLIER_W(S1_W)
  ) u_mac (
    .clk(datapath_clk),
    .load(mac_load),
    .subtract(mac_subtract),
    .multiplicand(mac_multiplicand),
    .multiplier(mac_multiplier),
    .step(mac_step),
    .first(mac_first),
    .base(mac_base),
    .acc(acc)
  );

  // common shift from the largest element
  logic [ELEMENT_W-1:0] normalized;

  omb_eigen_normalize #(
    .MATRIX_W(MATRIX_W),
    .ELEMENT_W(ELEMENT_W),
    .PRECISION(PRECISION),
    .FRACTION(FRACTION)
  ) u_normalize (
    .clk(datapath_clk),
    .clear(accept),
    .collect(collect),
    .value(acc),
    .encode(encoding),
    .element(element[0]),
    .normalized(normalized)
  );

  // Jacobi pair (p, q) with k the third index
  logic [2:0] index_p;
  logic [2:0] index_q;
  logic [2:0] index_pq;
  logic [2:0] index_kp;
  logic [2:0] index_kq;

  assign index_p = (pair == 2'd2) ? 3'd1 : 3'd0;
  assign index_q = (pair == 2'd0) ? 3'd1 : 3'd2;
  assign index_pq = 3'd3 + 3'(pair);
  assign index_kp = (pair == 2'd0) ? 3'd4 : 3'd3;
  assign index_kq = (pair == 2'd2) ? 3'd4 : 3'd5;

  logic [ELEMENT_W-1:0] a;
  logic [ELEMENT_W-1:0] b;
  logic [ELEMENT_W-1:0] c;
  logic [ELEMENT_W-1:0] u;
  logic [ELEMENT_W-1:0] v;

  always_comb begin
    case (pair)
      2'd0: begin
        a = element[0][ELEMENT_W-1:0];
        b = element[1][ELEMENT_W-1:0];
        c = element[3][ELEMENT_W-1:0];
        u = element[4][ELEMENT_W-1:0];
        v = element[5][ELEMENT_W-1:0];
      end
      2'd1: begin
        a = element[0][ELEMENT_W-1:0];
        b = element[2][ELEMENT_W-1:0];
        c = element[4][ELEMENT_W-1:0];
        u = element[3][ELEMENT_W-1:0];
        v = element[5][ELEMENT_W-1:0];
      end
      default: begin
        a = element[1][ELEMENT_W-1:0];
        b = element[2][ELEMENT_W-1:0];
        c = element[5][ELEMENT_W-1:0];
        u = element[3][ELEMENT_W-1:0];
        v = element[4][ELEMENT_W-1:0];
      end
    endcase
  end

  // radius and angle of (a - b, 2c), then the rotation of (u, v)
  logic [CORDIC_W-1:0] x;
  logic [ELEMENT_W-1:0] v_rotated;

  omb_cordic #(
    .ELEMENT_W(ELEMENT_W),
    .WIDTH(CORDIC_W),
    .ANGLE_W(ANGLE_W)
  ) u_cordic (
    .clk(datapath_clk),
    .load(state_next == PAIR_LOAD),
    .fold(state_next == PAIR_FOLD),
    .vector(state_next == VECTOR),
    .rotate(state_next == ROTATE),
    .gain(state_next == RADIUS_GAIN || state_next == ROTATE_GAIN),
    .start_rotate(state_next == DIAGONAL),
    .index(step_next[3:0]),
    .a(a),
    .b(b),
    .c(c),
    .u(u),
    .v(v),
    .x(x),
    .v_rotated(v_rotated)
  );

  // new diagonal from the trace and the radius, keeping the trace exact
  logic swap;
  logic [CORDIC_W-1:0] total;
  logic [CORDIC_W-1:0] sum_first;
  logic [CORDIC_W-1:0] sum_second;
  logic sum_negative;
  logic [CORDIC_W-1:0] sum;

  always_comb begin
    sum_first = total;
    sum_second = CORDIC_W'(signed'(a));
    if (pair_load) begin
      sum_first = CORDIC_W'(signed'(a));
      sum_second = CORDIC_W'(signed'(b));
    end else if (write_upper) begin
      sum_second = x;
    end
  end

  assign sum = sum_first + (sum_negative ? ~sum_second : sum_second) + CORDIC_W'(sum_negative);

  // sign of the second operand, a cycle ahead like the other controls
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_negative <= 1'b1;
    end else begin
      sum_negative <= state_next == DIAGONAL ? swap : state_next != PAIR_LOAD;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (pair_load) begin
      total <= sum;
    end
    if (pair_fold) begin
      swap <= x[CORDIC_W-1];
    end
  end

  for (genvar index = 0; index < 6; index++) begin : g_element
    always_ff @(posedge datapath_clk) begin
      if (accept) begin
        element[index] <= MATRIX_W'(s2[index]);
      end else if (rotate_file) begin
        if (index == 5) begin
          element[index] <= normalizing ? MATRIX_W'(signed'(normalized)) : acc;
        end else begin
          element[index] <= element[index+1];
        end
      end else if (write_upper && index_p == 3'(index)) begin
        element[index][ELEMENT_W-1:0] <= sum[ELEMENT_W:1];
      end else if (write_lower && index_q == 3'(index)) begin
        element[index][ELEMENT_W-1:0] <= sum[ELEMENT_W-1:0];
      end else if (write_lower && index_pq == 3'(index)) begin
        element[index][ELEMENT_W-1:0] <= '0;
      end else if (write_rotated && index_kp == 3'(index)) begin
        element[index][ELEMENT_W-1:0] <= x[ELEMENT_W-1:0];
      end else if (write_rotated && index_kq == 3'(index)) begin
        element[index][ELEMENT_W-1:0] <= v_rotated;
      end
    end
  end

  // round and sort the diagonal
  logic [ELEMENT_W-1:0] diagonal [3];

  assign diagonal[0] = element[0][ELEMENT_W-1:0];
  assign diagonal[1] = element[1][ELEMENT_W-1:0];
  assign diagonal[2] = element[2][ELEMENT_W-1:0];

  omb_eigen_sort #(
    .ELEMENT_W(ELEMENT_W),
    .FRACTION(FRACTION)
  ) u_sort (
    .clk(datapath_clk),
    .diagonal(diagonal),
    .lambda_max(sorted_max),
    .lambda_mid(sorted_mid),
    .lambda_min(sorted_min)
  );

  // results, held until the next analysis ends
  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      lambda_max <= '0;
      lambda_mid <= '0;
      lambda_min <= '0;
      split <= 1'b0;
    end else begin
      if (rounding) begin
        lambda_max <= sorted_max;
        lambda_mid <= sorted_mid;
        lambda_min <= sorted_min;
      end
      if (finishing) begin
        split <= !lambda_max[EIG_W-1] && lambda_max != '0 && !acc[MATRIX_W-1] && depth_held < DEPTH_W'(MAX_DEPTH);
      end
    end
  end

endmodule
