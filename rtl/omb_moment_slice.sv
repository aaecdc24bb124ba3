// Moment slice update pipeline

module omb_moment_slice
  import omb_pkg::*;
#(
  parameter int KIND = SLICE_A,
  parameter int BANK = 0
)(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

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
  localparam int SELECT_GROUP = 10;
  localparam int SELECTS = (ROW_W + SELECT_GROUP - 1) / SELECT_GROUP;
  localparam logic [1:0] BANK_BITS = 2'(BANK);

  // Reduce the twelve partial products of a x b to two rows with full adders, three rows
  // into two at each level, and leave the carries unresolved.
  function automatic logic [4*COORD_W-1:0] carry_save(input logic [COORD_W-1:0] a,
                                                      input logic [COORD_W-1:0] b);
    logic [COORD_W-1:0][2*COORD_W-1:0] rows;
    int count;
    int next;
    for (int row = 0; row < COORD_W; row++) begin
      rows[row] = (2*COORD_W)'(a & {COORD_W{b[row]}}) << row;
    end
    count = COORD_W;
    while (count > 2) begin
      next = 0;
      for (int group = 0; group + 2 < count; group += 3) begin
        logic [2*COORD_W-1:0] x;
        logic [2*COORD_W-1:0] y;
        logic [2*COORD_W-1:0] z;
        x = rows[group];
        y = rows[group + 1];
        z = rows[group + 2];
        rows[next] = x ^ y ^ z;
        rows[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int row = count - count % 3; row < count; row++) begin
        rows[next] = rows[row];
        next++;
      end
      count = next;
    end
    carry_save = {rows[0], rows[1]};
  endfunction

  // input stage
  logic in_valid;
  logic [MOM_ROW_W-1:0] in_row;

  // read stage
  logic rd_valid;
  logic rd_fwd;
  logic [MOM_ROW_W-1:0] rd_row;

  // fetch stage, where the row read arrives from the SRAM
  logic fetch_valid;
  logic fetch_read;
  logic fetch_fwd;
  logic [MOM_ROW_W-1:0] fetch_row;
  logic [2:0][TERM_W-1:0] fetch_term;

  // add stage
  logic add_valid;
  logic [SELECTS-1:0] add_fwd;
  logic [MOM_ROW_W-1:0] add_row;
  logic [2:0][TERM_W-1:0] add_term;
  logic [ROW_W-1:0] add_rdata;

  // write-back register, the forwarding source
  logic wb_live;
  logic [MOM_ROW_W-1:0] wb_row;
  logic [ROW_W-1:0] wb_data;

  // port registers
  logic [ROW_W-1:0] write_data;

  // maintenance command
  logic cmd_valid;
  logic cmd_zero;
  logic [MOM_ROW_W-1:0] cmd_row;
  logic mnt_read;
  logic mnt_capture;
  logic zero_written;
  logic [ROW_W-1:0] mnt_data;

  // terms, formed over the input and read stages
  logic [2:0][TERM_W-1:0] rd_term;

  // gated clocks of the register groups
  logic input_clk;
  logic read_clk;
  logic fetch_clk;
  logic add_clk;
  logic rdata_clk;
  logic retire_clk;
  logic write_clk;
  logic capture_clk;

  // Clock the input registers only while a hit is offered. They keep their load condition
  // in the data path, because hit_ready rests on the forward's row compares.
  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_input (
    .clk(clk),
    .enable(hit_valid),
    .test_enable(scan_en),
    .gclk(input_clk)
  );

  // Clock the read stage in every cycle with a hit in the input stage. A hit held there
  // loads it again, which is harmless because rd_valid stays low behind a held hit.
  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_read (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  if (KIND == SLICE_C) begin : g_linear
    point_t in_point;
    logic [2:0][TERM_W-1:0] rd_coord;

    always_ff @(posedge input_clk) begin
      if (hit_valid && hit_ready) begin
        in_point <= hit.point;
      end
    end

    always_ff @(posedge read_clk) begin
      rd_coord <= {in_point.x, in_point.y, in_point.z};
    end

    assign rd_term = rd_coord;
  end else begin : g_product
    logic [2:0][COORD_W-1:0] factor_a;
    logic [2:0][COORD_W-1:0] factor_b;
    logic [2:0][TERM_W-1:0] rd_sum;
    logic [2:0][TERM_W-1:0] rd_carry;

    // Keep a copy of the point per factor, since one register bit would feed every partial product.
    always_ff @(posedge input_clk) begin
      if (hit_valid && hit_ready) begin
        if (KIND == SLICE_A) begin
          factor_a <= {hit.point.x, hit.point.y, hit.point.z};
          factor_b <= {hit.point.x, hit.point.y, hit.point.z};
        end else begin
          factor_a <= {hit.point.x, hit.point.x, hit.point.y};
          factor_b <= {hit.point.y, hit.point.z, hit.point.z};
        end
      end
    end

    // first half: the partial products reduced to a sum row and a carry row
    always_ff @(posedge read_clk) begin
      for (int field = 0; field < 3; field++) begin
        {rd_sum[field], rd_carry[field]} <= carry_save(factor_a[field], factor_b[field]);
      end
    end

    // second half: one add of the two rows
    for (genvar field = 0; field < 3; field++) begin : g_term
      assign rd_term[field] = rd_sum[field] + rd_carry[field];
    end
  end

  // Forward from the newest update of the bank when it names the same row.
  logic rd_match;
  logic fetch_match;
  logic add_match;
  logic wb_match;
  logic in_fwd;

  assign rd_match = rd_valid && (rd_row == in_row);
  assign fetch_match = fetch_valid && (fetch_row == in_row);
  assign add_match = add_valid && (add_row == in_row);
  assign wb_match = wb_live && (wb_row == in_row);
  assign in_fwd = rd_match || (!rd_valid && fetch_match) || (!rd_valid && !fetch_valid && add_match) ||
                  (!rd_valid && !fetch_valid && !add_valid && wb_match);

  // port choice for the next cycle
  logic port_wb;
  logic port_zero;
  logic port_hit;
  logic rd_read;
  logic mnt_fwd;
  logic port_mnt;
  logic mnt_starved;

  // A hit in the fetch stage forwarded from the add stage replaces that sum, so the add's
  // write-back is skipped.
  assign port_wb = add_valid && !(fetch_valid && fetch_fwd);
  assign port_zero = cmd_valid && cmd_zero && !port_wb;

  // Choose no hit read in the cycle after another hit read. Otherwise a hit whose row sits in
  // the fetch stage behind another row, which it cannot forward, could read the SRAM before
  // that update's write-back. Distinct rows need a write-back between reads anyway.
  assign rd_read = rd_valid && !rd_fwd;
  assign port_hit = in_valid && !in_fwd && !rd_read && !port_wb && !port_zero && !mnt_starved;

  // A maintenance read of the row held for forwarding takes the register instead of the
  // SRAM, whose copy may be older. The choice rests on rows alone, so all three slices
  // return the same update.
  assign mnt_fwd = cmd_valid && !cmd_zero && wb_live && (wb_row == cmd_row);
  assign port_mnt = cmd_valid && !cmd_zero && !mnt_fwd && !port_wb && !port_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= port_wb || port_zero || port_hit || port_mnt;
      ram_we <= port_wb || port_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (port_wb) begin
      ram_addr <= add_row;
    end else if (port_hit) begin
      ram_addr <= in_row;
    end else begin
      ram_addr <= cmd_row;
    end
  end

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

  always_ff @(posedge input_clk) begin
    if (hit_valid && hit_ready) begin
      in_row <= hit.node[NODE_W-1:2];
    end
  end

  // advance through the read, fetch and add stages
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_read <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      rd_valid <= in_move;
      fetch_valid <= rd_valid;
      fetch_read <= rd_read;
      add_valid <= fetch_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    rd_fwd <= in_fwd;
    rd_row <= in_row;
  end

  // clock the fetch stage behind a valid read stage
  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_fetch (
    .clk(clk),
    .enable(rd_valid),
    .test_enable(scan_en),
    .gclk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_fwd <= rd_fwd;
    fetch_row <= rd_row;
    fetch_term <= rd_term;
  end

  // clock the add stage behind a valid fetch stage
  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_add (
    .clk(clk),
    .enable(fetch_valid),
    .test_enable(scan_en),
    .gclk(add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_fwd <= {SELECTS{fetch_fwd}};
    add_row <= fetch_row;
    add_term <= fetch_term;
  end

  // Register the row read for the add, so that the add starts from a flop and the SRAM
  // output sees only wire. The gate opens behind hit reads alone, and the register keeps
  // the last row read through forwarded hits.
  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_rdata (
    .clk(clk),
    .enable(fetch_read),
    .test_enable(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    add_rdata <= ram_rdata[ROW_W-1:0];
  end

  // add
  logic [ROW_W-1:0] operand;
  logic [ROW_W-1:0] sum;
  logic [ROW_W-1:0] result;
  logic drop;

  // The forward mux and the field adders close the one-cycle loop through wb_data. Every
  // ten bits have their own copy of the select, since one register would drive them all.
  for (genvar index = 0; index < ROW_W; index++) begin : g_operand
    assign operand[index] = add_fwd[index / SELECT_GROUP] ? wb_data[index] : add_rdata[index];
  end

  for (genvar field = 0; field < 3; field++) begin : g_field
    assign sum[field*FIELD_W +: FIELD_W] = operand[field*FIELD_W +: FIELD_W] + FIELD_W'(add_term[field]);
  end

  if (COUNTER) begin : g_count
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_next;
    logic add_full;
    logic wb_full;

    assign count = operand[ROW_W-1 -: COUNT_W];
    assign count_next = count + 1'b1;
    assign sum[ROW_W-1 -: COUNT_W] = count_next;

    // Compare a read row's count in the fetch stage and a forwarded row's beside the
    // write-back register, so that sat_out leaves two flags and a mux for the other slices.
    always_ff @(posedge rdata_clk) begin
      add_full <= ram_rdata[ROW_W-1 -: COUNT_W] == COUNT_MAX;
    end

    assign sat_out = add_valid && (add_fwd[SELECTS-1] ? wb_full : add_full);
    assign drop = sat_out;

    always_ff @(posedge retire_clk) begin
      wb_full <= &count[COUNT_W-1:1];
    end

    // Compare the old count with threshold - 1, which keeps the increment and the drop off
    // the path to thr_valid. A threshold of 0 never crosses, and for any other threshold
    // a count of threshold - 1 is below 65,535, so that hit is never dropped.
    logic [COUNT_W-1:0] threshold_before;
    logic threshold_set;

    assign threshold_before = threshold - 1'b1;
    assign threshold_set = threshold != '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        thr_valid <= 1'b0;
        sat_drop <= 1'b0;
      end else begin
        thr_valid <= add_valid && threshold_set && (count == threshold_before);
        sat_drop <= drop;
      end
    end

    always_ff @(posedge retire_clk) begin
      thr_node <= {add_row, BANK_BITS};
    end
  end else begin : g_moment
    assign sat_out = 1'b0;
    assign drop = sat_in;
    assign thr_valid = 1'b0;
    assign thr_node = '0;
    assign sat_drop = 1'b0;
  end

  // Keep the old row on a dropped hit so that the write-back and all timing stay the same.
  // A dropped count is 65,535, whose increment is 0, so an OR restores it at the last gate.
  if (COUNTER) begin : g_keep_count
    assign result[ROW_W-1 -: COUNT_W] = sum[ROW_W-1 -: COUNT_W] | {COUNT_W{drop}};
    assign result[3*FIELD_W-1:0] = drop ? operand[3*FIELD_W-1:0] : sum[3*FIELD_W-1:0];
  end else begin : g_keep_sums
    assign result = drop ? operand : sum;
  end

  // Load the write data in the add cycle, since the write-back reaches the macro in the next.
  // A write-back needs add_valid and a zero write cmd_valid, so the gate opens for both, and
  // the extra loads while a maintenance read is held are never written.
  logic write_load;

  assign write_load = add_valid || cmd_valid;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_write (
    .clk(clk),
    .enable(write_load),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= port_zero ? '0 : result;
  end

  assign ram_wdata = MOM_DATA_W'(write_data);

  // retire into the write-back register
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_live <= 1'b0;
    end else if (add_valid) begin
      wb_live <= 1'b1;
    end else if (port_zero && (cmd_row == wb_row)) begin
      // Clear the forwarding source when its row is zeroed, since it may hold a row
      // from an earlier tile.
      wb_live <= 1'b0;
    end
  end

  // clock the write-back register in every add cycle
  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_retire (
    .clk(clk),
    .enable(add_valid),
    .test_enable(scan_en),
    .gclk(retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    wb_row <= add_row;
    wb_data <= result;
  end

  // Hold one maintenance command. After a read through the port take the next one a
  // cycle later, so that its completion cannot meet the read's.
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
      mnt_ready <= !cmd_next && !port_mnt;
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
  // rest of the tile. The write-backs in flight drain first, and the read follows.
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
      mnt_read <= 1'b0;
      mnt_capture <= 1'b0;
      zero_written <= 1'b0;
      mnt_done <= 1'b0;
    end else begin
      mnt_read <= port_mnt;
      mnt_capture <= mnt_read;
      zero_written <= port_zero;
      mnt_done <= zero_written || mnt_fwd || mnt_capture;
    end
  end

  // Take the write-back register while any command is held, so that the row compare of
  // mnt_fwd stays off the data's load enable. Only the cycle of mnt_done is read.
  logic capture_load;

  assign capture_load = mnt_capture || cmd_valid;

  omb_clock_gate #(
    .DRIVE(2)
  ) u_gate_capture (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    mnt_data <= mnt_capture ? ram_rdata[ROW_W-1:0] : wb_data;
  end

  assign mnt_rdata = MOM_DATA_W'(mnt_data);

  assign idle = !in_valid && !rd_valid && !fetch_valid && !add_valid && !cmd_valid && !ram_ce && !mnt_capture;

  // Zero writes only reach rows that no hit can name yet (new children, or rows 0 and 1
  // while the bank is idle), in any stage or in the port registers.
  zero_row_free : assert property (@(posedge clk) disable iff (rst)
    port_zero |-> !(in_valid && in_row == cmd_row) && !(rd_valid && rd_row == cmd_row) &&
                  !(fetch_valid && fetch_row == cmd_row) && !(add_valid && add_row == cmd_row) &&
                  !(ram_we && ram_addr == cmd_row));

  // Load ram_rdata only in the cycle after a read of the same row, and add from it only in
  // the cycle after the load. The macro's clock gate keeps the last read's data on ram_rdata
  // through idle cycles, so a late use reads a plausible old row instead of an unknown.
  // Formal readers define SYNTHESIS and take no concurrent assertions, so these stay out of
  // their view.
`ifndef SYNTHESIS
  operand_read : assert property (@(posedge clk) disable iff (rst)
    add_valid && !(&add_fwd) |-> $past(fetch_read) && $past(ram_ce && !ram_we && ram_addr == rd_row, 2));

  if (COUNTER) begin : g_count_read
    saturation_read : assert property (@(posedge clk) disable iff (rst)
      add_valid && !add_fwd[SELECTS-1] |-> $past(fetch_read) && $past(ram_ce && !ram_we && ram_addr == rd_row, 2));
  end

  capture_read : assert property (@(posedge clk) disable iff (rst)
    mnt_capture |-> $past(ram_ce && !ram_we && ram_addr == cmd_row));
`endif

endmodule
