// Free map of the link tags, offering one tag a cycle from the banks in turn.
module tru_tx_tag_map
  import tru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic [6:0]            tag_limit,
  input  logic                  return_valid,
  input  logic [TAG_BITS-1:0]   return_tag,
  input  logic                  allocate,

  output logic                  available,
  output logic [TAG_BITS-1:0]   tag
);

  localparam int SEARCH_BITS = 64;                   // find-first width, TAGS_PER_BANK padded

  logic [TAGS_PER_BANK-1:0] limit_mask_q;
  logic [TAGS_PER_BANK-1:0] free_q [BANKS];
  logic                     offer_valid_q;
  logic [1:0]               offer_bank_q;
  logic [INDEX_BITS-1:0]    offer_index_q;
  logic [1:0]               pointer_q;

  // INDEX LIMIT
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS_PER_BANK; i++) begin
      limit_mask_q[i] <= 7'(i) < tag_limit;
    end
  end

  // FREE MAP
  logic [1:0]            return_bank;
  logic [INDEX_BITS-1:0] return_index;

  assign return_bank = return_tag[TAG_BITS-1 -: 2];
  assign return_index = return_tag[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < BANKS; b++) begin
        free_q[b] <= '1;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < TAGS_PER_BANK; i++) begin
          if (return_valid && return_bank == 2'(b) && return_index == INDEX_BITS'(i)) begin
            free_q[b][i] <= 1'b1;
          end else if (allocate && offer_bank_q == 2'(b) && offer_index_q == INDEX_BITS'(i)) begin
            free_q[b][i] <= 1'b0;
          end
        end
      end
    end
  end

  // FIRST FREE CANDIDATE PER BANK
  // A candidate is found from the map and this cycle's return, leaving out the tag on offer,
  // which may be taken now. A returned tag can then be offered from the cycle after the map shows it.
  logic [BANKS-1:0]      candidate_valid_q;
  logic [INDEX_BITS-1:0] candidate_index_q [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic [TAGS_PER_BANK-1:0] returned;
    logic [TAGS_PER_BANK-1:0] offered;
    logic [TAGS_PER_BANK-1:0] open_tags;
    logic [SEARCH_BITS-1:0]   request;
    logic                     found;
    logic [INDEX_BITS-1:0]    index;

    always_comb begin
      for (int i = 0; i < TAGS_PER_BANK; i++) begin
        returned[i] = return_valid && return_bank == 2'(b) && return_index == INDEX_BITS'(i);
        offered[i] = offer_valid_q && offer_bank_q == 2'(b) && offer_index_q == INDEX_BITS'(i);
      end
    end

    assign open_tags = (free_q[b] | returned) & ~offered & limit_mask_q;
    assign request = SEARCH_BITS'(open_tags);

    tru_tx_find_first #(
      .WIDTH(SEARCH_BITS)
    ) u_first (
      .request(request),
      .found  (found),
      .index  (index)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        candidate_valid_q[b] <= 1'b0;
      end else begin
        candidate_valid_q[b] <= found;
      end
    end

    always_ff @(posedge clk) begin
      candidate_index_q[b] <= index;
    end

  end

  // NEXT OFFER
  // The next offer is chosen both for an allocation now and for none, and the allocation picks one
  // at the end of the cycle. After an allocation its bank is skipped for a cycle.
  logic [1:0]       after_start;
  logic [BANKS-1:0] after_eligible;
  logic             after_valid;
  logic [1:0]       after_bank;
  logic             hold_valid;
  logic [1:0]       hold_bank;

  assign after_start = offer_bank_q + 2'd1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      after_eligible[b] = candidate_valid_q[b] && offer_bank_q != 2'(b);
    end
  end

  always_comb begin
    after_valid = 1'b0;
    after_bank = after_start;
    for (int k = BANKS - 1; k >= 0; k--) begin
      if (after_eligible[after_start + 2'(k)]) begin
        after_valid = 1'b1;
        after_bank = after_start + 2'(k);
      end
    end
  end

  always_comb begin
    hold_valid = 1'b0;
    hold_bank = pointer_q;
    for (int k = BANKS - 1; k >= 0; k--) begin
      if (candidate_valid_q[pointer_q + 2'(k)]) begin
        hold_valid = 1'b1;
        hold_bank = pointer_q + 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_valid_q <= 1'b0;
      offer_bank_q <= '0;
      offer_index_q <= '0;
      pointer_q <= '0;
    end else if (allocate) begin
      offer_valid_q <= after_valid;
      offer_bank_q <= after_bank;
      offer_index_q <= candidate_index_q[after_bank];
      pointer_q <= after_start;
    end else begin
      offer_valid_q <= hold_valid;
      offer_bank_q <= hold_bank;
      offer_index_q <= candidate_index_q[hold_bank];
    end
  end

  assign available = offer_valid_q;
  assign tag = {offer_bank_q, offer_index_q};

endmodule
