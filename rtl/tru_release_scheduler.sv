// Release scheduler with the order queue, release commands and tag return.
module tru_release_scheduler
  import tru_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic link_active,

  // ORDER QUEUE PUSH
  input  logic order_push,
  input  logic [TAG_BITS-1:0] order_push_tag,

  // BANK OFFERS AND COMPLETIONS
  input  logic [BANKS-1:0] offer_valid,
  input  logic [BANKS-1:0][INDEX_BITS-1:0] offer_index,
  input  logic [BANKS-1:0] offer_next_valid,
  input  logic [BANKS-1:0][INDEX_BITS-1:0] offer_next_index,
  input  logic [BANKS-1:0] done_valid,
  input  logic [BANKS-1:0][INDEX_BITS-1:0] done_index,

  // ACCEPTED BEAT IN THE PIN REGISTER
  input  logic pin_beat_valid,
  input  logic [TAG_BITS-INDEX_BITS-1:0] pin_beat_bank,
  input  logic pin_beat_half,

  // FAB_RDATA CREDITS
  input  logic fab_rdata_credit,
  output logic error_fab_credit,

  // RELEASE COMMANDS
  output logic [BANKS-1:0] release_valid,
  output logic [BANKS-1:0][INDEX_BITS-1:0] release_index,
  output logic [BANKS-1:0] release_first_half,

  // RETURNS
  output logic order_credit,
  output logic tag_return_valid,
  output logic [TAG_BITS-1:0] tag_return
);

  localparam int BANK_BITS = TAG_BITS - INDEX_BITS;
  localparam int ORDER_BITS = $clog2(ORDER_QUEUE_DEPTH);
  localparam int PICK_STAGES = 7;       // pick to the last beat in the fab_rdata register
  localparam int MASK_STAGES = 3;       // recent picks that a bank may still offer

  // BANK INPUT REGISTERS
  logic [BANKS-1:0] offer_valid_q;
  logic [BANKS-1:0][INDEX_BITS-1:0] offer_index_q;
  logic [BANKS-1:0] offer_next_valid_q;
  logic [BANKS-1:0][INDEX_BITS-1:0] offer_next_index_q;
  logic [BANKS-1:0] done_valid_q;
  logic [BANKS-1:0][INDEX_BITS-1:0] done_index_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      offer_valid_q <= '0;
      offer_next_valid_q <= '0;
      done_valid_q <= '0;
    end else begin
      offer_valid_q <= offer_valid;
      offer_next_valid_q <= offer_next_valid;
      done_valid_q <= done_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    offer_index_q <= offer_index;
    offer_next_index_q <= offer_next_index;
    done_index_q <= done_index;
  end

  // ORDER QUEUE
  logic [TAG_BITS-1:0] order_tag [ORDER_QUEUE_DEPTH];
  logic [ORDER_QUEUE_DEPTH-1:0] order_done;
  logic [ORDER_QUEUE_DEPTH-1:0] order_write;
  logic [ORDER_QUEUE_DEPTH-1:0] done_match;
  logic [ORDER_BITS:0] order_head;
  logic [ORDER_BITS:0] order_head_plus_one;
  logic [ORDER_BITS:0] order_tail;
  logic order_pop;

  // COMPLETED TAG
  // Beats reach the banks one a cycle and each bank reports a completion at the same depth,
  // so at most one bank's done notice is valid in a cycle and the banks' notices merge.
  logic done_any;
  logic [TAG_BITS-1:0] done_tag;

  always_comb begin
    done_any = |done_valid_q;
    done_tag = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (done_valid_q[b])
        done_tag = done_tag | {BANK_BITS'(b), done_index_q[b]};
    end
  end

  done_one_bank: assert property (@(posedge clk_core) disable iff (!rst_n)
                         (done_valid_q & (done_valid_q - 1'b1)) == '0);

  always_comb begin
    for (int e = 0; e < ORDER_QUEUE_DEPTH; e++) begin
      order_write[e] = order_push && order_tail[ORDER_BITS-1:0] == ORDER_BITS'(e);
      done_match[e] = done_any && order_tag[e] == done_tag;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ORDER_QUEUE_DEPTH; e++) begin
      if (order_write[e])
        order_tag[e] <= order_push_tag;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      order_done <= '0;
      order_tail <= '0;
    end else begin
      for (int e = 0; e < ORDER_QUEUE_DEPTH; e++) begin
        if (order_write[e])
          order_done[e] <= 1'b0;
        else if (done_match[e])
          order_done[e] <= 1'b1;
      end
      if (order_push)
        order_tail <= order_tail + 1'b1;
    end
  end

  // ORDERED HEAD ADVANCE
  // The head pointer, the done flag mux and the pop close a one-cycle loop and stay together.
  logic head_valid;
  logic head_done;
  logic [TAG_BITS-1:0] head_tag;
  logic [BANK_BITS-1:0] head_bank;

  always_comb begin
    head_done = 1'b0;
    head_tag = '0;
    for (int e = 0; e < ORDER_QUEUE_DEPTH; e++) begin
      if (order_head[ORDER_BITS-1:0] == ORDER_BITS'(e)) begin
        head_done = head_done | order_done[e];
        head_tag = head_tag | order_tag[e];
      end
    end
  end

  assign head_valid = order_head != order_tail;
  assign head_bank = head_tag[INDEX_BITS +: BANK_BITS];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      order_head <= '0;
      order_head_plus_one <= (ORDER_BITS+1)'(1);
    end else if (order_pop) begin
      order_head <= order_head_plus_one;
      order_head_plus_one <= order_head_plus_one + 1'b1;
    end
  end

  // WRITES IN FLIGHT
  // Copies of the two south band registers, decoded by bank and half beside the scheduler. A beat
  // in the second band register writes its SRAM with the first read of a pick made now, one in the
  // first band register with the second read.
  logic [BANKS-1:0] pin_beat_select;
  logic [BANKS-1:0] band1_write_half0;
  logic [BANKS-1:0] band1_write_half1;
  logic [BANKS-1:0] band2_write_half0;
  logic [BANKS-1:0] band2_write_half1;
  logic [BANKS-1:0] half0_first_clear;
  logic [BANKS-1:0] half1_first_clear;
  logic [BANKS-1:0] read_clear;

  assign pin_beat_select = BANKS'(1) << pin_beat_bank;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      band1_write_half0 <= '0;
      band1_write_half1 <= '0;
      band2_write_half0 <= '0;
      band2_write_half1 <= '0;
    end else begin
      band1_write_half0 <= {BANKS{pin_beat_valid && !pin_beat_half}} & pin_beat_select;
      band1_write_half1 <= {BANKS{pin_beat_valid && pin_beat_half}} & pin_beat_select;
      band2_write_half0 <= band1_write_half0;
      band2_write_half1 <= band1_write_half1;
    end
  end

  assign half0_first_clear = ~band2_write_half0 & ~band1_write_half1;
  assign half1_first_clear = ~band2_write_half1 & ~band1_write_half0;
  assign read_clear = half0_first_clear | half1_first_clear;

  // PICK HISTORY
  logic [PICK_STAGES:1] pick_valid_q;
  logic [TAG_BITS-1:0] pick_tag_q [1:PICK_STAGES];

  // OFFER MASK AND ROUND ROBIN
  // A bank's offered line stays in its offer register until the line's release reaches the
  // bank, so the last picks are masked. While the offered line is masked the bank's second
  // candidate goes in its place.
  // The turn belongs to the first live offer from the pointer. When writes in flight block
  // that bank, another bank's offer may go, but the pointer stays, so a bank that the writes
  // block never loses its turn.
  logic [BANKS-1:0] offer_masked;
  logic [BANKS-1:0] offer_next_masked;
  logic [BANKS-1:0] offer_first_live;
  logic [BANKS-1:0][INDEX_BITS-1:0] offer_pick_index;
  logic [BANKS-1:0] offer_live;
  logic [BANKS-1:0] offer_eligible;
  logic [BANK_BITS-1:0] rr_pointer;
  logic [BANK_BITS-1:0] rr_candidate;
  logic [BANK_BITS-1:0] rr_bank;
  logic [BANK_BITS-1:0] turn_bank;
  logic rr_found;
  logic turn_found;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      offer_masked[b] = 1'b0;
      offer_next_masked[b] = 1'b0;
      for (int k = 1; k <= MASK_STAGES; k++) begin
        offer_masked[b] = offer_masked[b]
                       || (pick_valid_q[k] && pick_tag_q[k] == {BANK_BITS'(b), offer_index_q[b]});
        offer_next_masked[b] = offer_next_masked[b]
                       || (pick_valid_q[k] && pick_tag_q[k] == {BANK_BITS'(b), offer_next_index_q[b]});
      end
      offer_first_live[b] = offer_valid_q[b] && !offer_masked[b];
      offer_pick_index[b] = offer_first_live[b] ? offer_index_q[b] : offer_next_index_q[b];
      offer_live[b] = offer_first_live[b] || (offer_next_valid_q[b] && !offer_next_masked[b]);
      offer_eligible[b] = offer_live[b] && read_clear[b];
    end
  end

  always_comb begin
    rr_found = 1'b0;
    rr_bank = rr_pointer;
    turn_found = 1'b0;
    turn_bank = rr_pointer;
    rr_candidate = rr_pointer;
    for (int i = 0; i < BANKS; i++) begin
      rr_candidate = rr_pointer + BANK_BITS'(i);
      if (!rr_found && offer_eligible[rr_candidate]) begin
        rr_found = 1'b1;
        rr_bank = rr_candidate;
      end
      if (!turn_found && offer_live[rr_candidate]) begin
        turn_found = 1'b1;
        turn_bank = rr_candidate;
      end
    end
  end

  // PICK
  // The order queue head and the offers take turns while both are ready. An offer goes in the
  // head's turn when the head cannot, the head goes in the offers' turn when no offer can, and
  // neither moves the turn. Only ordered_allowed, which is early, joins the ordered head advance.
  logic rdata_credit_available;
  logic can_pick;
  logic ordered_turn;
  logic ordered_allowed;
  logic pick_ordered;
  logic pick_offer;
  logic pick_offer_in_turn;
  logic pick;
  logic [TAG_BITS-1:0] pick_tag;

  assign can_pick = link_active && !pick_valid_q[1] && rdata_credit_available;
  assign ordered_allowed = ordered_turn || !rr_found;
  assign pick_ordered = can_pick && head_valid && head_done && read_clear[head_bank] && ordered_allowed;
  assign pick_offer = can_pick && !pick_ordered && rr_found;
  assign pick_offer_in_turn = pick_offer && rr_bank == turn_bank;
  assign pick = pick_ordered || pick_offer;
  assign pick_tag = pick_ordered ? head_tag : {rr_bank, offer_pick_index[rr_bank]};
  assign order_pop = pick_ordered;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rr_pointer <= '0;
      ordered_turn <= 1'b1;
    end else begin
      if (pick_offer_in_turn)
        rr_pointer <= rr_bank + 1'b1;
      if (pick_ordered)
        ordered_turn <= 1'b0;
      else if (pick_offer_in_turn)
        ordered_turn <= 1'b1;
    end
  end

  tru_fab_credit #(
    .COST(2)
  ) u_rdata_credit (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .credit        (fab_rdata_credit),
    .take          (pick),
    .available     (rdata_credit_available),
    .error_overflow(error_fab_credit)
  );

  // RELEASE COMMAND REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        release_valid[b] <= pick_ordered ? head_bank == BANK_BITS'(b)
                                         : pick_offer && rr_bank == BANK_BITS'(b);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      release_index[b] <= pick_ordered ? head_tag[INDEX_BITS-1:0] : offer_pick_index[b];
      release_first_half[b] <= !half0_first_clear[b];
    end
  end

  // PICK PIPELINE
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      pick_valid_q <= '0;
    else
      pick_valid_q <= {pick_valid_q[PICK_STAGES-1:1], pick};
  end

  always_ff @(posedge clk_core) begin
    pick_tag_q[1] <= pick_tag;
    for (int k = 2; k <= PICK_STAGES; k++)
      pick_tag_q[k] <= pick_tag_q[k-1];
  end

  // TAG RETURN AND ORDER CREDIT
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tag_return_valid <= 1'b0;
      order_credit <= 1'b0;
    end else begin
      tag_return_valid <= pick_valid_q[PICK_STAGES];
      order_credit <= order_pop;
    end
  end

  always_ff @(posedge clk_core) begin
    tag_return <= pick_tag_q[PICK_STAGES];
  end

endmodule
