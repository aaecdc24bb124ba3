// Shift-register FIFO

module omb_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
)(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic valid,
  output logic [WIDTH-1:0] head,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] filled_after;
  logic [DEPTH-1:0] filled_before;
  logic [DEPTH-1:0] take_push;
  logic [DEPTH-2:0] take_next;
  logic [DEPTH-1:0] entry_open;

  // Mark occupied places, the head at place 0. The marks are registered beside the count, so that the
  // places' clock gates open from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else if (push && !pop) begin
      filled <= {filled[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      filled <= {1'b0, filled[DEPTH-1:1]};
    end
  end

  assign filled_after = {1'b0, filled[DEPTH-1:1]};
  assign filled_before = {filled[DEPTH-2:0], 1'b1};

  // write behind the last entry that stays, shift the rest on a pop
  assign take_next = {(DEPTH - 1){pop}} & filled[DEPTH-1:1];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        take_push[i] = push && filled[i] && !filled_after[i];
      end else begin
        take_push[i] = push && !filled[i] && filled_before[i];
      end
    end
  end

  // Open a place's gate for a push that can reach it and while the place behind it is filled, so that the late
  // pop stays on the hold mux. push must come from a flop.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_open[i] = (push && (i == 0 || filled[(i + DEPTH - 1) % DEPTH]))
                   || (i < DEPTH - 1 && filled[(i + 1) % DEPTH]);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    omb_clock_gate #(
      .DRIVE(2)
    ) u_gate_entry (
      .clk(clk),
      .enable(entry_open[i]),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        if (take_push[i]) begin
          entry[i] <= push_data;
        end else if (take_next[i]) begin
          entry[i] <= entry[i + 1];
        end
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        if (take_push[i]) begin
          entry[i] <= push_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  assign valid = filled[0];
  assign head = entry[0];

endmodule
