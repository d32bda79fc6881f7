// Link state request and status, with the stop on an unexpected drop.
module tru_link_state
  import tru_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic link_enable,            // core copy of CTRL.LINK_EN

  // LINK STATE PINS
  output logic [3:0] lp_state_req,
  input  logic [3:0] pl_state_sts,

  output logic link_active,
  output logic snoop_link_active,      // copy of link_active
  output logic link_up,                // first active cycle
  output logic link_stopped,
  output logic error_link_drop
);

  logic request;
  logic [3:0] status;
  logic link_drop;
  logic link_start;
  logic snoop_link_drop;
  logic snoop_link_start;

  assign link_drop = link_active && status != LINK_ACTIVE;
  assign link_start = !link_active && !link_stopped && request && status == LINK_ACTIVE;

  // The snoop slot registers sit with the snoop queue at the east end of the north band, and
  // link_active, near the scheduler at the west end, reached them only through the receive pin
  // register in the south band. A copy held beside them keeps that path short. It follows its
  // own state, as link_active does, so synthesis cannot merge the two.
  assign snoop_link_drop = snoop_link_active && status != LINK_ACTIVE;
  assign snoop_link_start = !snoop_link_active && !link_stopped && request && status == LINK_ACTIVE;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request <= 1'b0;
      status <= LINK_RESET;
      link_active <= 1'b0;
      snoop_link_active <= 1'b0;
      link_up <= 1'b0;
      link_stopped <= 1'b0;
      error_link_drop <= 1'b0;
    end else begin
      request <= link_enable && !link_stopped && !link_drop;
      status <= pl_state_sts;
      link_active <= link_start || (link_active && !link_drop);
      snoop_link_active <= snoop_link_start || (snoop_link_active && !snoop_link_drop);
      link_up <= link_start;
      link_stopped <= link_stopped || link_drop;
      error_link_drop <= link_drop;
    end
  end

  assign lp_state_req = request ? LINK_ACTIVE : LINK_RESET;

endmodule
