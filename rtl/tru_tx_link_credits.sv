// Remote credits of the four link classes, order queue credits and snoop credits to grant.
module tru_tx_link_credits
  import tru_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic [23:0] credit_limit,                 // 6 bits a class
  input  logic        credit_valid,
  input  logic [1:0]  credit_class,
  input  logic [2:0]  credit_count,
  input  logic [3:0]  sent,                         // one bit a class
  output logic [3:0]  remote_available,
  output logic        error_remote_credit,

  input  logic        order_credit,
  output logic        order_available,

  input  logic        snoop_credit_valid,
  input  logic [4:0]  snoop_credit_count,
  input  logic        grant_sent,
  output logic        grant_valid,
  output logic [4:0]  grant_count
);

  localparam int ORDER_BITS = $clog2(ORDER_QUEUE_DEPTH) + 1;
  localparam int GRANT_LIMIT = 16;

  // REMOTE CREDITS
  // Both outcomes of a send are prepared from the credit return, so the send only selects one.
  logic [5:0] remote_q [4];
  logic [3:0] remote_available_q;
  logic [3:0] remote_error;
  logic       error_remote_credit_q;

  for (genvar c = 0; c < 4; c++) begin : g_remote

    logic [5:0] limit;
    logic       returned;
    logic [6:0] kept_sum;
    logic [6:0] sent_sum;
    logic       kept_over;
    logic       sent_over;
    logic [5:0] kept_next;
    logic [5:0] sent_next;

    assign limit = credit_limit[6*c +: 6];
    assign returned = credit_valid && credit_class == 2'(c);
    assign kept_sum = 7'(remote_q[c]) + (returned ? 7'(credit_count) : 7'd0);
    assign sent_sum = kept_sum - 7'd1;
    assign kept_over = kept_sum > 7'(limit);
    assign sent_over = sent_sum > 7'(limit);
    assign kept_next = kept_over ? limit : kept_sum[5:0];
    assign sent_next = sent_over ? limit : sent_sum[5:0];
    assign remote_error[c] = returned && (sent[c] ? sent_over : kept_over);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        remote_q[c] <= '0;
        remote_available_q[c] <= 1'b0;
      end else if (sent[c]) begin
        remote_q[c] <= sent_next;
        remote_available_q[c] <= sent_next != '0;
      end else begin
        remote_q[c] <= kept_next;
        remote_available_q[c] <= kept_next != '0;
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_remote_credit_q <= 1'b0;
    end else begin
      error_remote_credit_q <= |remote_error;
    end
  end

  assign remote_available = remote_available_q;
  assign error_remote_credit = error_remote_credit_q;

  // ORDER QUEUE CREDITS
  logic [ORDER_BITS-1:0] order_q;
  logic [ORDER_BITS-1:0] order_kept;
  logic [ORDER_BITS-1:0] order_sent;
  logic                  order_available_q;

  assign order_kept = order_q + ORDER_BITS'(order_credit);
  assign order_sent = order_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_q <= ORDER_BITS'(ORDER_QUEUE_DEPTH);
      order_available_q <= 1'b1;
    end else if (sent[CREDIT_ORDERED]) begin
      order_q <= order_sent;
      order_available_q <= order_sent != '0;
    end else begin
      order_q <= order_kept;
      order_available_q <= order_kept != '0;
    end
  end

  assign order_available = order_available_q;

  // SNOOP CREDIT GRANTS
  // At most 16 credits go in one grant slot, and the rest wait for the next flit.
  logic [5:0] pending_q;
  logic [5:0] pending_kept;
  logic [5:0] pending_sent;
  logic       grant_valid_q;
  logic [4:0] grant_count_q;

  assign pending_kept = pending_q + (snoop_credit_valid ? 6'(snoop_credit_count) : 6'd0);
  assign pending_sent = pending_kept - 6'(grant_count_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= '0;
      grant_valid_q <= 1'b0;
      grant_count_q <= '0;
    end else if (grant_sent) begin
      pending_q <= pending_sent;
      grant_valid_q <= pending_sent != '0;
      grant_count_q <= pending_sent > 6'(GRANT_LIMIT) ? 5'(GRANT_LIMIT) : pending_sent[4:0];
    end else begin
      pending_q <= pending_kept;
      grant_valid_q <= pending_kept != '0;
      grant_count_q <= pending_kept > 6'(GRANT_LIMIT) ? 5'(GRANT_LIMIT) : pending_kept[4:0];
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_count = grant_count_q;

endmodule
