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
  output logic [INDEX_BITS-1:0]    offer_index,      // also the round-robin position
  output logic                     offer_next_valid,
  output logic [INDEX_BITS-1:0]    offer_next_index
);

  localparam int INDEX_COUNT = 1 << INDEX_BITS;

  logic [INDEX_COUNT-1:0] candidate;
  logic [INDEX_COUNT-1:0] from_offer;
  logic [INDEX_COUNT-1:0] candidate_from;
  logic [INDEX_COUNT-1:0] candidate_below;
  logic [INDEX_COUNT-1:0] second_from;
  logic [INDEX_COUNT-1:0] second_any;
  logic                   found_from;
  logic                   found_any;
  logic                   found_below;
  logic                   found_second_from;
  logic                   found_second_any;
  logic [INDEX_BITS-1:0]  index_from;
  logic [INDEX_BITS-1:0]  index_any;
  logic [INDEX_BITS-1:0]  index_below;
  logic [INDEX_BITS-1:0]  index_second_from;
  logic [INDEX_BITS-1:0]  index_second_any;

  // CANDIDATES
  // A line whose release command is in R0 is left out already, so the offer registers
  // never show it after R0.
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

  assign candidate_from = candidate & from_offer;
  assign candidate_below = candidate & ~from_offer;

  // x & (x - 1) clears the lowest set bit, leaving the second candidate lowest.
  assign second_from = candidate_from & (candidate_from - 1'b1);
  assign second_any = candidate & (candidate - 1'b1);

  // FIRST CANDIDATE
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

  // SECOND CANDIDATE
  // The line after the offered one in round-robin order. The scheduler takes it while the
  // offered line is picked and not yet released, so one bank alone can give a line every
  // second cycle.
  tru_bank_find_first #(
    .WIDTH(INDEX_COUNT)
  ) u_second_from (
    .request(second_from),
    .found  (found_second_from),
    .index  (index_second_from)
  );

  tru_bank_find_first #(
    .WIDTH(INDEX_COUNT)
  ) u_below (
    .request(candidate_below),
    .found  (found_below),
    .index  (index_below)
  );

  tru_bank_find_first #(
    .WIDTH(INDEX_COUNT)
  ) u_second_any (
    .request(second_any),
    .found  (found_second_any),
    .index  (index_second_any)
  );

  // OFFER REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_valid <= 1'b0;
      offer_index <= '0;
      offer_next_valid <= 1'b0;
    end else begin
      offer_valid <= found_any;
      if (found_any) begin
        offer_index <= found_from ? index_from : index_any;
      end
      offer_next_valid <= found_from ? found_second_from || found_below : found_second_any;
    end
  end

  always_ff @(posedge clk) begin
    if (found_from) begin
      offer_next_index <= found_second_from ? index_second_from : index_below;
    end else begin
      offer_next_index <= index_second_any;
    end
  end

endmodule
