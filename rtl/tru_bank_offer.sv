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
  logic [INDEX_COUNT-1:0] after_last;
  logic [INDEX_COUNT-1:0] candidate_after;
  logic                   found_after;
  logic                   found_any;
  logic [INDEX_BITS-1:0]  index_after;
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

  always_comb begin
    for (int i = 0; i < INDEX_COUNT; i++) begin
      after_last[i] = INDEX_BITS'(i) > offer_index;
    end
  end

  // PICK
  assign candidate_after = candidate & after_last;

  tru_bank_find_first #(
    .WIDTH(INDEX_COUNT)
  ) u_after (
    .request(candidate_after),
    .found  (found_after),
    .index  (index_after)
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
        offer_index <= found_after ? index_after : index_any;
      end
    end
  end

endmodule
