// Leaf hit router

module omb_leaf_router
  import omb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [LANES-1:0] hit_valid,
  input  hit_t [LANES-1:0] hit,
  output logic [LANES-1:0] hit_ready,
  output logic [MOM_BANKS-1:0] bank_valid,
  output hit_t [MOM_BANKS-1:0] bank_hit,
  input  logic [MOM_BANKS-1:0] bank_ready,
  output logic idle
);

  // The credit check below ignores this cycle's pop, so three places are needed
  // for a hit every cycle. The fourth absorbs bursts from several lanes.
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int BANK_W = $clog2(MOM_BANKS);

  logic [MOM_BANKS-1:0][LANES-1:0] bank_req;
  logic [MOM_BANKS-1:0][LANES-1:0] bank_grant;
  logic [MOM_BANKS-1:0] credit;
  logic [MOM_BANKS-1:0] bank_pop;
  hit_t [MOM_BANKS-1:0] grant_hit;
  logic [MOM_BANKS-1:0] carry_valid;
  hit_t [MOM_BANKS-1:0] carry_hit;
  logic [MOM_BANKS-1:0][QUEUE_COUNT_W-1:0] queue_count;

  // Grant a bank only while its queue has room for the hit in the carry stage
  // and one more. This keeps bank_ready, which comes from the far end of the die,
  // off the grant path.
  always_comb begin
    for (int b = 0; b < MOM_BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_req[b][l] = hit_valid[l] && hit[l].node[BANK_W-1:0] == BANK_W'(b) && credit[b];
      end
    end
  end

  for (genvar b = 0; b < MOM_BANKS; b++) begin : g_bank
    omb_rr_arbiter #(
      .WIDTH(LANES)
    ) u_arbiter (
      .clk(clk),
      .rst(rst),
      .req(bank_req[b]),
      .grant(bank_grant[b])
    );

    omb_fifo #(
      .WIDTH($bits(hit_t)),
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .push(carry_valid[b]),
      .push_data(carry_hit[b]),
      .pop(bank_pop[b]),
      .valid(bank_valid[b]),
      .head(bank_hit[b]),
      .count(queue_count[b])
    );
  end

  assign bank_pop = bank_valid & bank_ready;

  // Form the credit from next cycle's count and carry stage, so that the grant starts from a flop.
  always_ff @(posedge clk) begin
    for (int b = 0; b < MOM_BANKS; b++) begin
      if (rst) begin
        credit[b] <= 1'b1;
      end else begin
        credit[b] <= (QUEUE_COUNT_W + 2)'(queue_count[b]) + (QUEUE_COUNT_W + 2)'(carry_valid[b])
                   - (QUEUE_COUNT_W + 2)'(bank_pop[b]) + (QUEUE_COUNT_W + 2)'(|bank_grant[b])
                   < (QUEUE_COUNT_W + 2)'(QUEUE_DEPTH);
      end
    end
  end

  // accept the granted hits
  always_comb begin
    hit_ready = '0;
    for (int b = 0; b < MOM_BANKS; b++) begin
      hit_ready = hit_ready | bank_grant[b];
      grant_hit[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        grant_hit[b] = grant_hit[b] | ({$bits(hit_t){bank_grant[b][l]}} & hit[l]);
      end
    end
  end

  // carry them toward the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= '0;
    end else begin
      for (int b = 0; b < MOM_BANKS; b++) begin
        carry_valid[b] <= |bank_grant[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    carry_hit <= grant_hit;
  end

  always_comb begin
    idle = !(|carry_valid);
    for (int b = 0; b < MOM_BANKS; b++) begin
      idle = idle && queue_count[b] == '0;
    end
  end

endmodule
