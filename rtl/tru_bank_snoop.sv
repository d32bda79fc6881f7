// Snoop search of a bank, holding snoops behind completed lines that are still held.
module tru_bank_snoop
  import tru_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic [TAGS_PER_BANK-1:0] completed,
  input  logic [PARTIAL_BITS-1:0]  partial [TAGS_PER_BANK],
  input  logic                     search_valid,     // S0
  input  logic [PARTIAL_BITS-1:0]  search_partial,
  input  logic [TAGS_PER_BANK-1:0] clear_select,

  output logic                     snoop_hold
);

  logic [TAGS_PER_BANK-1:0] match;
  logic [TAGS_PER_BANK-1:0] recorded_q;

  // SNAPSHOT
  // A completed line is held until its clear, so completion alone qualifies it.
  always_comb begin
    for (int i = 0; i < TAGS_PER_BANK; i++) begin
      match[i] = completed[i] && partial[i] == search_partial;
    end
  end

  // A line cleared in S0 is no longer held from S0+1 and is not recorded.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recorded_q <= '0;
    end else if (search_valid) begin
      recorded_q <= match & ~clear_select;
    end else begin
      recorded_q <= recorded_q & ~clear_select;
    end
  end

  // HOLD
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snoop_hold <= 1'b0;
    end else begin
      snoop_hold <= |recorded_q;
    end
  end

endmodule
