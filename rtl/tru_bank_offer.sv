// Round-robin offer of completed unordered lines to the release scheduler.
module tru_bank_offer
  import tru_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic [TAGS_PER_BANK-1:0] completed,
  input  logic [TAGS_PER_BANK-1:0] ordered,
  input  logic [TAGS_PER_BANK-1:0] releasing,
  input  logic                     release_valid,    // R0
  input  logic [INDEX_BITS-1:0]    release_index,

  output logic                     offer_valid,
  output logic [INDEX_BITS-1:0]    offer_index       // also the round-robin position
);

  localparam int INDEX_COUNT = 1 << INDEX_BITS;

  logic [INDEX_COUNT-1:0] candidate;
  logic [INDEX_COUNT-1:0] from_offer;
  logic [INDEX_COUNT-1:0] candidate_from;
  logic                   found_from;
  logic                   found_any;
  logic [INDEX_BITS-1:0]  index_from;
  logic [INDEX_BITS-1:0]  index_any;

  // CANDIDATES
  // A line whose release command is in R0 is left out already, so the offer register
  // never shows it after R0.
  always_comb begin
    candidate = '0;
    for (int i = 0; i < TAGS_PER_BANK; i++) begin
      candidate[i] = completed[i] & ~ordered[i] & ~releasing[i]
                     & ~(release_valid && release_index == INDEX_BITS'(i));
    end
  end

  // The search starts at the line on offer, so the offer stays on a line until its release
  // reaches R0. The scheduler takes a bank only in some cycles, and an offer that moved on
  // every cycle could miss them indefinitely.
  always_comb begin
    for (int i = 0; i < INDEX_COUNT; i++) begin
      from_offer[i] = INDEX_BITS'(i) >= offer_index;
    end
  end

  // PICK
  assign candidate_from = candidate & from_offer;

  tru_bank_find_first #(
    .WIDTH(INDEX_COUNT)
  ) u_from (
    .request(candidate_from),
    .found  (found_from),
    .index  (index_from)
  );

  tru_bank_find_first #(
    .WIDTH(INDEX_COUNT)
  ) u_any (
    .request(candidate),
    .found  (found_any),
    .index  (index_any)
  );

  // OFFER REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_valid <= 1'b0;
      offer_index <= '0;
    end else begin
      offer_valid <= found_any;
      if (found_any) begin
        offer_index <= found_from ? index_from : index_any;
      end
    end
  end

endmodule
