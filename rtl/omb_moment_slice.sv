// Moment slice update pipeline

module omb_moment_slice
  import omb_pkg::*;
#(
  parameter int KIND = SLICE_A,
  parameter int BANK = 0
)(
  input  logic clk,
  input  logic rst,

  // leaf hits
  input  logic hit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  hit_t hit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic hit_ready,

  // saturation and threshold
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COUNT_W-1:0] threshold,
  output logic sat_out,
  input  logic sat_in,
  /* verilator lint_on UNUSEDSIGNAL */

  // maintenance commands
  input  logic mnt_valid,
  input  logic mnt_zero,
  input  logic [MOM_ROW_W-1:0] mnt_row,
  output logic mnt_ready,
  output logic mnt_done,
  output logic [MOM_DATA_W-1:0] mnt_rdata,

  // events and status
  output logic thr_valid,
  output logic [NODE_W-1:0] thr_node,
  output logic sat_drop,
  output logic idle,

  // SRAM port
  output logic ram_ce,
  output logic ram_we,
  output logic [MOM_ROW_W-1:0] ram_addr,
  output logic [MOM_DATA_W-1:0] ram_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MOM_DATA_W-1:0] ram_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam bit COUNTER = (KIND == SLICE_C);
  localparam int FIELD_W = COUNTER ? S1_W : S2_W;
  localparam int TERM_W = COUNTER ? COORD_W : 2 * COORD_W;
  localparam int ROW_W = COUNTER ? COUNT_W + 3 * S1_W : 3 * S2_W;
  localparam logic [1:0] BANK_BITS = 2'(BANK);

  // input stage
  logic in_valid;
  logic [MOM_ROW_W-1:0] in_row;
  point_t in_point;

  // add stage
  logic add_valid;
  logic add_fwd;
  logic [MOM_ROW_W-1:0] add_row;
  logic [2:0][TERM_W-1:0] add_term;

  // write-back stage and forwarding source
  logic wb_valid;
  logic wb_live;
  logic [MOM_ROW_W-1:0] wb_row;
  logic [ROW_W-1:0] wb_data;

  // maintenance command
  logic cmd_valid;
  logic cmd_zero;
  logic [MOM_ROW_W-1:0] cmd_row;
  logic mnt_capture;
  logic [ROW_W-1:0] mnt_data;

  // terms for the three fields
  logic [2:0][TERM_W-1:0] in_term;

  if (KIND == SLICE_A) begin : g_square
    assign in_term[2] = TERM_W'(in_point.x) * TERM_W'(in_point.x);
    assign in_term[1] = TERM_W'(in_point.y) * TERM_W'(in_point.y);
    assign in_term[0] = TERM_W'(in_point.z) * TERM_W'(in_point.z);
  end else if (KIND == SLICE_B) begin : g_cross
    assign in_term[2] = TERM_W'(in_point.x) * TERM_W'(in_point.y);
    assign in_term[1] = TERM_W'(in_point.x) * TERM_W'(in_point.z);
    assign in_term[0] = TERM_W'(in_point.y) * TERM_W'(in_point.z);
  end else begin : g_linear
    assign in_term[2] = in_point.x;
    assign in_term[1] = in_point.y;
    assign in_term[0] = in_point.z;
  end

  // Match the input hit against updates in flight. It forwards from the write-back
  // register only while the add stage is empty, since a retiring update replaces it.
  logic add_read;
  logic add_match;
  logic wb_match;
  logic in_fwd;

  assign add_read = add_valid && !add_fwd;
  assign add_match = add_valid && (add_row == in_row);
  assign wb_match = wb_live && (wb_row == in_row);
  assign in_fwd = add_match || (wb_match && !add_valid);

  // port arbitration
  logic port_zero;
  logic port_wb;
  logic port_hit;
  logic mnt_fwd;
  logic port_mnt;

  // Let a pending write-back go ahead of a zero write when the add stage holds fresh
  // read data, because that data cannot wait and must retire into a free register.
  assign port_zero = cmd_valid && cmd_zero && !(add_read && wb_valid);

  // Skip the write-back while the add stage forwards from it, because the new sum
  // replaces it.
  assign port_wb = wb_valid && !port_zero && !(add_valid && add_fwd);

  // A hit whose row waits in the write-back register while the add stage holds another
  // row can neither forward nor read a current row. It needs no check of its own,
  // because that write-back takes the port in this cycle.
  logic mnt_starved;

  assign port_hit = in_valid && !in_fwd && !port_zero && !port_wb && !mnt_starved;

  // A maintenance read of the row held for forwarding takes the register instead of the
  // SRAM, whose copy may be older. The choice rests on rows alone, so all three slices
  // return the same update.
  assign mnt_fwd = cmd_valid && !cmd_zero && wb_live && (wb_row == cmd_row);
  assign port_mnt = cmd_valid && !cmd_zero && !mnt_fwd && !port_wb && !port_hit;

  assign ram_ce = port_zero || port_wb || port_hit || port_mnt;
  assign ram_we = port_zero || port_wb;

  always_comb begin
    if (port_zero) begin
      ram_addr = cmd_row;
    end else if (port_wb) begin
      ram_addr = wb_row;
    end else if (port_hit) begin
      ram_addr = in_row;
    end else begin
      ram_addr = cmd_row;
    end
  end

  assign ram_wdata = port_zero ? '0 : MOM_DATA_W'(wb_data);

  // accept hits
  logic in_move;

  assign in_move = in_valid && (in_fwd || port_hit);
  assign hit_ready = !in_valid || in_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (hit_valid && hit_ready) begin
      in_valid <= 1'b1;
    end else if (in_move) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid && hit_ready) begin
      in_row <= hit.node[NODE_W-1:2];
      in_point <= hit.point;
    end
  end

  // register terms
  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= in_move;
    end
  end

  always_ff @(posedge clk) begin
    if (in_move) begin
      add_fwd <= in_fwd;
      add_row <= in_row;
      add_term <= in_term;
    end
  end

  // add
  logic [ROW_W-1:0] operand;
  logic [ROW_W-1:0] sum;
  logic [ROW_W-1:0] result;
  logic drop;

  // The forward mux and the field adders close the one-cycle loop through wb_data.
  assign operand = add_fwd ? wb_data : ram_rdata[ROW_W-1:0];

  for (genvar field = 0; field < 3; field++) begin : g_field
    assign sum[field*FIELD_W +: FIELD_W] = operand[field*FIELD_W +: FIELD_W] + FIELD_W'(add_term[field]);
  end

  if (COUNTER) begin : g_count
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_next;

    assign count = operand[ROW_W-1 -: COUNT_W];
    assign count_next = count + 1'b1;
    assign sum[ROW_W-1 -: COUNT_W] = count_next;
    assign sat_out = add_valid && (count == COUNT_MAX);
    assign drop = sat_out;

    // A threshold of 0 never crosses, since count_next is 0 only for a dropped hit.
    always_ff @(posedge clk) begin
      if (rst) begin
        thr_valid <= 1'b0;
        sat_drop <= 1'b0;
      end else begin
        thr_valid <= add_valid && !drop && (count_next == threshold);
        sat_drop <= drop;
      end
    end

    always_ff @(posedge clk) begin
      if (add_valid) begin
        thr_node <= {add_row, BANK_BITS};
      end
    end
  end else begin : g_moment
    assign sat_out = 1'b0;
    assign drop = sat_in;
    assign thr_valid = 1'b0;
    assign thr_node = '0;
    assign sat_drop = 1'b0;
  end

  // Keep the old row on a dropped hit so that the write-back and all timing stay the same.
  assign result = drop ? operand : sum;

  // retire into the write-back register
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      wb_live <= 1'b0;
    end else begin
      if (add_valid) begin
        wb_valid <= 1'b1;
        wb_live <= 1'b1;
      end else if (port_wb) begin
        wb_valid <= 1'b0;
      end

      // Clear the forwarding source when its row is zeroed, since it may hold a row
      // from an earlier tile.
      if (port_zero && (cmd_row == wb_row) && !add_valid) begin
        wb_live <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      wb_row <= add_row;
      wb_data <= result;
    end
  end

  // hold one maintenance command
  logic cmd_taken;
  logic cmd_next;

  assign cmd_taken = port_zero || port_mnt || mnt_fwd;
  assign cmd_next = (cmd_valid && !cmd_taken) || (mnt_valid && mnt_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      mnt_ready <= 1'b0;
    end else begin
      cmd_valid <= cmd_next;
      mnt_ready <= !cmd_next;
    end
  end

  always_ff @(posedge clk) begin
    if (mnt_valid && mnt_ready) begin
      cmd_zero <= mnt_zero;
      cmd_row <= mnt_row;
    end
  end

  // Hold off hit reads once a maintenance read has waited 16 cycles. Back-to-back hits
  // to distinct rows leave the port no free cycle, and the analysis would wait for the
  // rest of the tile. The write-back drains first, and the read follows.
  logic [4:0] mnt_wait;

  assign mnt_starved = mnt_wait[4];

  always_ff @(posedge clk) begin
    if (rst || !cmd_valid || cmd_zero || cmd_taken) begin
      mnt_wait <= '0;
    end else if (!mnt_starved) begin
      mnt_wait <= mnt_wait + 5'd1;
    end
  end

  // complete maintenance accesses
  always_ff @(posedge clk) begin
    if (rst) begin
      mnt_capture <= 1'b0;
      mnt_done <= 1'b0;
    end else begin
      mnt_capture <= port_mnt;
      mnt_done <= port_zero || mnt_fwd || mnt_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (mnt_capture) begin
      mnt_data <= ram_rdata[ROW_W-1:0];
    end else if (mnt_fwd) begin
      mnt_data <= wb_data;
    end
  end

  assign mnt_rdata = MOM_DATA_W'(mnt_data);

  assign idle = !in_valid && !add_valid && !wb_valid && !cmd_valid && !mnt_capture;

  // Zero writes only reach rows that no hit can name yet (new children, or rows 0 and 1
  // while the bank is idle).
  zero_row_free : assert property (@(posedge clk) disable iff (rst)
    port_zero |-> !(in_valid && in_row == cmd_row) && !(add_valid && add_row == cmd_row) &&
                  !(wb_valid && wb_row == cmd_row));

endmodule
