// Reassembly bank for one quarter of the link tags.
module tru_bank
  import tru_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  input  logic                      notice_valid,
  input  logic [INDEX_BITS-1:0]     notice_index,
  input  logic [REQUESTER_BITS-1:0] notice_requester,
  input  logic [1:0]                notice_class,
  input  logic [PARTIAL_BITS-1:0]   notice_partial,

  input  logic                      beat_valid,
  input  logic [INDEX_BITS-1:0]     beat_index,
  input  logic                      beat_half,
  input  logic [FLIT_BITS-1:0]      beat_data,

  input  logic                      search_valid,
  input  logic [PARTIAL_BITS-1:0]   search_partial,

  input  logic                      release_valid,
  input  logic [INDEX_BITS-1:0]     release_index,
  input  logic                      release_first_half,

  output logic                      rdata_valid,
  output logic [FLIT_BITS-1:0]      rdata,
  output logic                      rdata_half,
  output logic [REQUESTER_BITS-1:0] rdata_requester,

  output logic                      offer_valid,
  output logic [INDEX_BITS-1:0]     offer_index,
  output logic                      offer_next_valid,
  output logic [INDEX_BITS-1:0]     offer_next_index,
  output logic                      done_valid,
  output logic [INDEX_BITS-1:0]     done_index,
  output logic                      snoop_hold,
  output logic                      drop_unallocated,
  output logic                      drop_duplicate
);

  logic                      reset_n;              // registered copy of rst_n
  logic                      check_enable;         // simulation only: assertions judge this cycle

  logic                      notice_valid_q;
  logic [INDEX_BITS-1:0]     notice_index_q;
  logic [REQUESTER_BITS-1:0] notice_requester_q;
  logic [1:0]                notice_class_q;
  logic [PARTIAL_BITS-1:0]   notice_partial_q;

  logic                      beat_valid_q;
  logic [INDEX_BITS-1:0]     beat_index_q;
  logic                      beat_half_q;

  logic                      search_valid_q;
  logic [PARTIAL_BITS-1:0]   search_partial_q;

  logic                      release_valid_q;
  logic [INDEX_BITS-1:0]     release_index_q;
  logic                      release_first_q;

  logic [TAGS_PER_BANK-1:0]  completed;
  logic [TAGS_PER_BANK-1:0]  ordered;
  logic [TAGS_PER_BANK-1:0]  releasing;
  logic [PARTIAL_BITS-1:0]   partial [TAGS_PER_BANK];
  logic                      accept;

  logic                      read_valid;
  logic [INDEX_BITS-1:0]     read_index;
  logic                      read_half;
  logic                      requester_load;
  logic [TAGS_PER_BANK-1:0]  clear_select;

  // SCAN
  // Chains are stitched after synthesis and drive scan_out from then on.
  assign scan_out = '0;

  // RESET
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // ASSERTION ENABLE
  // The assertions judge a cycle only once rst_n has been seen low at an edge. From a
  // random power-up state rst_n and reset_n may both start high, before the reset
  // fan-out that drives rst_n has been cleared, and no reset has set the state yet.
  // The flag has a start value and reads only into assertions, so synthesis removes it.
  logic reset_seen = 1'b0;
  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  assign check_enable = reset_seen && rst_n;

  // INPUT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      notice_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
      search_valid_q <= 1'b0;
      release_valid_q <= 1'b0;
    end else begin
      notice_valid_q <= notice_valid;
      beat_valid_q <= beat_valid;
      search_valid_q <= search_valid;
      release_valid_q <= release_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    notice_index_q <= notice_index;
    notice_requester_q <= notice_requester;
    notice_class_q <= notice_class;
    notice_partial_q <= notice_partial;
    beat_index_q <= beat_index;
    beat_half_q <= beat_half;
    search_partial_q <= search_partial;
    release_index_q <= release_index;
    release_first_q <= release_first_half;
  end

  // PER-TAG STATE
  tru_bank_tags u_tags (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .notice_valid    (notice_valid_q),
    .notice_index    (notice_index_q),
    .notice_class    (notice_class_q),
    .notice_partial  (notice_partial_q),
    .beat_valid      (beat_valid_q),
    .beat_index      (beat_index_q),
    .beat_half       (beat_half_q),
    .release_valid   (release_valid_q),
    .release_index   (release_index_q),
    .clear_select    (clear_select),
    .completed       (completed),
    .ordered         (ordered),
    .releasing       (releasing),
    .partial         (partial),
    .accept          (accept),
    .done_valid      (done_valid),
    .done_index      (done_index),
    .drop_unallocated(drop_unallocated),
    .drop_duplicate  (drop_duplicate)
  );

  // RELEASE PIPELINE
  tru_bank_release u_release (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .check_enable  (check_enable),
    .release_valid (release_valid_q),
    .release_index (release_index_q),
    .release_first (release_first_q),
    .read_valid    (read_valid),
    .read_index    (read_index),
    .read_half     (read_half),
    .requester_load(requester_load),
    .clear_select  (clear_select)
  );

  // LINE STORE
  tru_bank_lines u_lines (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_valid_q (beat_valid_q),
    .beat_index_q (beat_index_q),
    .beat_half_q  (beat_half_q),
    .accept       (accept),
    .read_valid   (read_valid),
    .read_index   (read_index),
    .read_half    (read_half),
    .rdata_valid  (rdata_valid),
    .rdata        (rdata),
    .rdata_half   (rdata_half)
  );

  // REQUESTER STORE
  tru_bank_requesters u_requesters (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .check_enable    (check_enable),
    .notice_valid    (notice_valid_q),
    .notice_index    (notice_index_q),
    .notice_requester(notice_requester_q),
    .notice_class    (notice_class_q),
    .read_valid      (release_valid_q),
    .read_index      (release_index_q),
    .requester_load  (requester_load),
    .rdata_requester (rdata_requester)
  );

  // OFFERS
  tru_bank_offer u_offer (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .completed       (completed),
    .ordered         (ordered),
    .releasing       (releasing),
    .release_valid   (release_valid_q),
    .release_index   (release_index_q),
    .offer_valid     (offer_valid),
    .offer_index     (offer_index),
    .offer_next_valid(offer_next_valid),
    .offer_next_index(offer_next_index)
  );

  // SNOOP HOLD
  tru_bank_snoop u_snoop (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .completed     (completed),
    .partial       (partial),
    .search_valid  (search_valid_q),
    .search_partial(search_partial_q),
    .clear_select  (clear_select),
    .snoop_hold    (snoop_hold)
  );

endmodule
