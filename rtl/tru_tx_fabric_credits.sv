// Fabric credits owed to the mesh, granted one a cycle on each credit output.
module tru_tx_fabric_credits
  import tru_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,

  input  logic       link_active,
  input  logic       ordered_sent,
  input  logic       other_sent,
  input  logic       writeback_completed,
  input  logic       response_sent,

  output logic [2:0] fab_req_credit,
  output logic       fab_srsp_credit
);

  localparam int POOL_BITS = 7;

  // OWED CREDITS
  // The owed counts start at the pool sizes, so the initial grants go out once the link is active.
  localparam logic [4*POOL_BITS-1:0] POOL = {
    POOL_BITS'(SNOOP_RESPONSE_DEPTH),
    POOL_BITS'(WB_ENTRIES),
    POOL_BITS'(OTHER_QUEUE_DEPTH),
    POOL_BITS'(ORDERED_QUEUE_DEPTH)
  };

  logic [3:0] returned_q;
  logic [3:0] grant_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned_q <= '0;
    end else begin
      returned_q <= {response_sent, writeback_completed, other_sent, ordered_sent};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pool

    logic [POOL_BITS-1:0] owed_q;
    logic                 grant;

    assign grant = link_active && owed_q != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        owed_q <= POOL[POOL_BITS*p +: POOL_BITS];
        grant_q[p] <= 1'b0;
      end else begin
        owed_q <= owed_q + POOL_BITS'(returned_q[p]) - POOL_BITS'(grant);
        grant_q[p] <= grant;
      end
    end

  end

  assign fab_req_credit = grant_q[2:0];
  assign fab_srsp_credit = grant_q[3];

endmodule
