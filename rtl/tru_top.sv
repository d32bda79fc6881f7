// Top level of the tag reorder unit: partition T, four banks and the units between them.
module tru_top
  import tru_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_cfg_n,

  // FABRIC INBOUND
  input  logic fab_req_valid,
  input  logic [HDR_BITS-1:0] fab_req_hdr,
  output logic [2:0] fab_req_credit,
  input  logic fab_srsp_valid,
  input  logic [HDR_BITS-1:0] fab_srsp_hdr,
  output logic fab_srsp_credit,

  // FABRIC OUTBOUND
  output logic fab_out_valid,
  output logic [HDR_BITS-1:0] fab_out_hdr,
  input  logic fab_out_credit,
  output logic fab_rdata_valid,
  output logic [FLIT_BITS-1:0] fab_rdata,
  output logic [REQUESTER_BITS-1:0] fab_rdata_id,
  output logic fab_rdata_half,
  input  logic fab_rdata_credit,

  // LINK TRANSMIT
  output logic lp_valid,
  output logic [FLIT_BITS-1:0] lp_data,
  input  logic pl_trdy,

  // LINK RECEIVE
  input  logic pl_valid,
  input  logic [FLIT_BITS-1:0] pl_data,
  input  logic pl_beat,
  input  logic [TAG_BITS-1:0] pl_tag,
  input  logic pl_half,
  input  logic pl_crd_valid,
  input  logic [1:0] pl_crd_class,
  input  logic [2:0] pl_crd_count,
  input  logic pl_wbc_valid,
  input  logic [WB_ID_BITS-1:0] pl_wbc_id,

  // LINK STATE
  output logic [3:0] lp_state_req,
  input  logic [3:0] pl_state_sts,

  // AXI4-LITE
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] scan_in,         // [23:20] feed the top's own chains after stitching
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0] scan_out
);

  localparam int CHAINS = 4;           // scan chains of each partition

  // RESETS
  logic core_sync_n;
  logic cfg_rst_n;
  logic rst_n;                         // synchronized core reset, registered once more
  logic top_rst_n;                     // the top's own copy, one stage later like the partitions'

  tru_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_sync_n)
  );

  tru_reset_sync u_cfg_reset_sync (
    .clk      (clk_cfg),
    .rst_in_n (rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n)
  );

  // The fan-out registers extend the synchronizer, so a reset reaches them at once and
  // no register runs on its power-up value. Partitions register rst_n once more at their
  // edge, so the top's own logic takes a copy of the same depth and every pin leaves
  // reset on the same edge.
  always_ff @(posedge clk_core or negedge core_sync_n) begin
    if (!core_sync_n) begin
      rst_n <= 1'b0;
      top_rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
      top_rst_n <= rst_n;
    end
  end

  // CONFIGURATION
  logic link_active;
  logic snoop_link_active;
  logic link_up;
  logic link_stopped;
  logic copy_link_enable;
  logic [2:0] copy_class_enable;
  logic [6:0] copy_tag_limit;
  logic [23:0] copy_credit_limit;
  logic [7:0] error_set;
  logic drop_unallocated;
  logic drop_duplicate;
  logic drop_link_down;
  logic line_released;

  tru_config u_config (
    .clk_cfg          (clk_cfg),
    .cfg_rst_n        (cfg_rst_n),
    .clk_core         (clk_core),
    .core_rst_n       (top_rst_n),
    .scan_en          (scan_en),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .link_active      (link_active),
    .link_error       (link_stopped),
    .copy_link_enable (copy_link_enable),
    .copy_class_enable(copy_class_enable),
    .copy_tag_limit   (copy_tag_limit),
    .copy_credit_limit(copy_credit_limit),
    .error_set        (error_set),
    .drop_unallocated (drop_unallocated),
    .drop_duplicate   (drop_duplicate),
    .drop_link_down   (drop_link_down),
    .line_released    (line_released)
  );

  // LINK STATE
  logic error_link_drop;

  tru_link_state u_link_state (
    .clk_core       (clk_core),
    .rst_n          (top_rst_n),
    .link_enable    (copy_link_enable),
    .lp_state_req   (lp_state_req),
    .pl_state_sts   (pl_state_sts),
    .link_active    (link_active),
    .snoop_link_active(snoop_link_active),
    .link_up        (link_up),
    .link_stopped   (link_stopped),
    .error_link_drop(error_link_drop)
  );

  // PARTITION T
  logic credit_valid;
  logic [1:0] credit_class;
  logic [2:0] credit_count;
  logic completion_valid;
  logic [WB_ID_BITS-1:0] completion_id;
  logic tag_return_valid;
  logic [TAG_BITS-1:0] tag_return;
  logic order_credit;
  logic snoop_credit_valid;
  logic [4:0] snoop_credit_count;
  logic tx_notice_valid;
  logic [TAG_BITS-1:0] tx_notice_tag;
  logic [REQUESTER_BITS-1:0] tx_notice_requester;
  logic [1:0] tx_notice_class;
  logic [PARTIAL_BITS-1:0] tx_notice_partial;
  logic error_remote_credit;
  logic error_fab_req;
  logic error_fab_srsp;
  logic error_completion;

  tru_tx u_tx (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[CHAINS-1:0]),
    .scan_out           (scan_out[CHAINS-1:0]),
    .fab_req_valid      (fab_req_valid),
    .fab_req_hdr        (fab_req_hdr),
    .fab_req_credit     (fab_req_credit),
    .fab_srsp_valid     (fab_srsp_valid),
    .fab_srsp_hdr       (fab_srsp_hdr),
    .fab_srsp_credit    (fab_srsp_credit),
    .lp_valid           (lp_valid),
    .lp_data            (lp_data),
    .pl_trdy            (pl_trdy),
    .link_active        (link_active),
    .cfg_class_enable   (copy_class_enable),
    .cfg_tag_limit      (copy_tag_limit),
    .cfg_credit_limit   (copy_credit_limit),
    .credit_valid       (credit_valid),
    .credit_class       (credit_class),
    .credit_count       (credit_count),
    .completion_valid   (completion_valid),
    .completion_id      (completion_id),
    .tag_return_valid   (tag_return_valid),
    .tag_return         (tag_return),
    .order_credit       (order_credit),
    .snoop_credit_valid (snoop_credit_valid),
    .snoop_credit_count (snoop_credit_count),
    .notice_valid       (tx_notice_valid),
    .notice_tag         (tx_notice_tag),
    .notice_requester   (tx_notice_requester),
    .notice_class       (tx_notice_class),
    .notice_partial     (tx_notice_partial),
    .error_remote_credit(error_remote_credit),
    .error_fab_req      (error_fab_req),
    .error_fab_srsp     (error_fab_srsp),
    .error_completion   (error_completion)
  );

  // RECEIVE PATH
  logic [BANKS-1:0] beat_valid;
  logic [INDEX_BITS-1:0] beat_index;
  logic beat_half;
  logic [FLIT_BITS-1:0] beat_data;
  logic pin_beat_valid;
  logic [TAG_BITS-INDEX_BITS-1:0] pin_beat_bank;
  logic pin_beat_half;
  logic [SLOTS-1:0] snoop_valid;
  logic [FLIT_BITS-1:0] header_data;
  logic error_bad_header;

  tru_receive u_receive (
    .clk_core        (clk_core),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .link_active     (link_active),
    .snoop_link_active(snoop_link_active),
    .pl_valid        (pl_valid),
    .pl_data         (pl_data),
    .pl_beat         (pl_beat),
    .pl_tag          (pl_tag),
    .pl_half         (pl_half),
    .pl_crd_valid    (pl_crd_valid),
    .pl_crd_class    (pl_crd_class),
    .pl_crd_count    (pl_crd_count),
    .pl_wbc_valid    (pl_wbc_valid),
    .pl_wbc_id       (pl_wbc_id),
    .credit_valid    (credit_valid),
    .credit_class    (credit_class),
    .credit_count    (credit_count),
    .completion_valid(completion_valid),
    .completion_id   (completion_id),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_half       (beat_half),
    .beat_data       (beat_data),
    .pin_beat_valid  (pin_beat_valid),
    .pin_beat_bank   (pin_beat_bank),
    .pin_beat_half   (pin_beat_half),
    .snoop_valid     (snoop_valid),
    .header_data     (header_data),
    .error_bad_header(error_bad_header),
    .drop_link_down  (drop_link_down)
  );

  // SNOOPS
  logic search_valid;
  logic [PARTIAL_BITS-1:0] search_partial;
  logic [BANKS-1:0] snoop_hold;
  logic error_snoop_overflow;
  logic error_out_credit;

  tru_snoop u_snoop (
    .clk_core            (clk_core),
    .rst_n               (top_rst_n),
    .scan_en             (scan_en),
    .link_active         (link_active),
    .link_up             (link_up),
    .snoop_valid         (snoop_valid),
    .header_data         (header_data),
    .error_snoop_overflow(error_snoop_overflow),
    .search_valid        (search_valid),
    .search_partial      (search_partial),
    .snoop_hold          (snoop_hold),
    .fab_out_valid       (fab_out_valid),
    .fab_out_hdr         (fab_out_hdr),
    .fab_out_credit      (fab_out_credit),
    .error_fab_credit    (error_out_credit),
    .snoop_credit_valid  (snoop_credit_valid),
    .snoop_credit_count  (snoop_credit_count)
  );

  // ALLOCATION NOTICES
  logic [BANKS-1:0] notice_valid;
  logic [INDEX_BITS-1:0] notice_index;
  logic [REQUESTER_BITS-1:0] notice_requester;
  logic [1:0] notice_class;
  logic [PARTIAL_BITS-1:0] notice_partial;
  logic order_push;
  logic [TAG_BITS-1:0] order_push_tag;

  tru_notice_route u_notice_route (
    .clk_core             (clk_core),
    .rst_n                (top_rst_n),
    .notice_valid         (tx_notice_valid),
    .notice_tag           (tx_notice_tag),
    .notice_requester     (tx_notice_requester),
    .notice_class         (tx_notice_class),
    .notice_partial       (tx_notice_partial),
    .bank_notice_valid    (notice_valid),
    .bank_notice_index    (notice_index),
    .bank_notice_requester(notice_requester),
    .bank_notice_class    (notice_class),
    .bank_notice_partial  (notice_partial),
    .order_push           (order_push),
    .order_push_tag       (order_push_tag)
  );

  // RELEASE SCHEDULER
  logic [BANKS-1:0] offer_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0] offer_index;
  logic [BANKS-1:0] offer_next_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0] offer_next_index;
  logic [BANKS-1:0] done_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0] done_index;
  logic [BANKS-1:0] release_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0] release_index;
  logic [BANKS-1:0] release_first_half;
  logic error_rdata_credit;

  tru_release_scheduler u_release_scheduler (
    .clk_core          (clk_core),
    .rst_n             (top_rst_n),
    .link_active       (link_active),
    .order_push        (order_push),
    .order_push_tag    (order_push_tag),
    .offer_valid       (offer_valid),
    .offer_index       (offer_index),
    .offer_next_valid  (offer_next_valid),
    .offer_next_index  (offer_next_index),
    .done_valid        (done_valid),
    .done_index        (done_index),
    .pin_beat_valid    (pin_beat_valid),
    .pin_beat_bank     (pin_beat_bank),
    .pin_beat_half     (pin_beat_half),
    .fab_rdata_credit  (fab_rdata_credit),
    .error_fab_credit  (error_rdata_credit),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .release_first_half(release_first_half),
    .order_credit      (order_credit),
    .tag_return_valid  (tag_return_valid),
    .tag_return        (tag_return)
  );

  // BANKS
  logic [BANKS-1:0] rdata_valid;
  logic [BANKS-1:0][FLIT_BITS-1:0] rdata;
  logic [BANKS-1:0] rdata_half;
  logic [BANKS-1:0][REQUESTER_BITS-1:0] rdata_requester;
  logic [BANKS-1:0] bank_drop_unallocated;
  logic [BANKS-1:0] bank_drop_duplicate;

  tru_bank u_bank0 (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1*CHAINS +: CHAINS]),
    .scan_out          (scan_out[1*CHAINS +: CHAINS]),
    .notice_valid      (notice_valid[0]),
    .notice_index      (notice_index),
    .notice_requester  (notice_requester),
    .notice_class      (notice_class),
    .notice_partial    (notice_partial),
    .beat_valid        (beat_valid[0]),
    .beat_index        (beat_index),
    .beat_half         (beat_half),
    .beat_data         (beat_data),
    .search_valid      (search_valid),
    .search_partial    (search_partial),
    .release_valid     (release_valid[0]),
    .release_index     (release_index[0]),
    .release_first_half(release_first_half[0]),
    .rdata_valid       (rdata_valid[0]),
    .rdata             (rdata[0]),
    .rdata_half        (rdata_half[0]),
    .rdata_requester   (rdata_requester[0]),
    .offer_valid       (offer_valid[0]),
    .offer_index       (offer_index[0]),
    .offer_next_valid  (offer_next_valid[0]),
    .offer_next_index  (offer_next_index[0]),
    .done_valid        (done_valid[0]),
    .done_index        (done_index[0]),
    .snoop_hold        (snoop_hold[0]),
    .drop_unallocated  (bank_drop_unallocated[0]),
    .drop_duplicate    (bank_drop_duplicate[0])
  );

  tru_bank u_bank1 (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*CHAINS +: CHAINS]),
    .scan_out          (scan_out[2*CHAINS +: CHAINS]),
    .notice_valid      (notice_valid[1]),
    .notice_index      (notice_index),
    .notice_requester  (notice_requester),
    .notice_class      (notice_class),
    .notice_partial    (notice_partial),
    .beat_valid        (beat_valid[1]),
    .beat_index        (beat_index),
    .beat_half         (beat_half),
    .beat_data         (beat_data),
    .search_valid      (search_valid),
    .search_partial    (search_partial),
    .release_valid     (release_valid[1]),
    .release_index     (release_index[1]),
    .release_first_half(release_first_half[1]),
    .rdata_valid       (rdata_valid[1]),
    .rdata             (rdata[1]),
    .rdata_half        (rdata_half[1]),
    .rdata_requester   (rdata_requester[1]),
    .offer_valid       (offer_valid[1]),
    .offer_index       (offer_index[1]),
    .offer_next_valid  (offer_next_valid[1]),
    .offer_next_index  (offer_next_index[1]),
    .done_valid        (done_valid[1]),
    .done_index        (done_index[1]),
    .snoop_hold        (snoop_hold[1]),
    .drop_unallocated  (bank_drop_unallocated[1]),
    .drop_duplicate    (bank_drop_duplicate[1])
  );

  tru_bank u_bank2 (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3*CHAINS +: CHAINS]),
    .scan_out          (scan_out[3*CHAINS +: CHAINS]),
    .notice_valid      (notice_valid[2]),
    .notice_index      (notice_index),
    .notice_requester  (notice_requester),
    .notice_class      (notice_class),
    .notice_partial    (notice_partial),
    .beat_valid        (beat_valid[2]),
    .beat_index        (beat_index),
    .beat_half         (beat_half),
    .beat_data         (beat_data),
    .search_valid      (search_valid),
    .search_partial    (search_partial),
    .release_valid     (release_valid[2]),
    .release_index     (release_index[2]),
    .release_first_half(release_first_half[2]),
    .rdata_valid       (rdata_valid[2]),
    .rdata             (rdata[2]),
    .rdata_half        (rdata_half[2]),
    .rdata_requester   (rdata_requester[2]),
    .offer_valid       (offer_valid[2]),
    .offer_index       (offer_index[2]),
    .offer_next_valid  (offer_next_valid[2]),
    .offer_next_index  (offer_next_index[2]),
    .done_valid        (done_valid[2]),
    .done_index        (done_index[2]),
    .snoop_hold        (snoop_hold[2]),
    .drop_unallocated  (bank_drop_unallocated[2]),
    .drop_duplicate    (bank_drop_duplicate[2])
  );

  tru_bank u_bank3 (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[4*CHAINS +: CHAINS]),
    .scan_out          (scan_out[4*CHAINS +: CHAINS]),
    .notice_valid      (notice_valid[3]),
    .notice_index      (notice_index),
    .notice_requester  (notice_requester),
    .notice_class      (notice_class),
    .notice_partial    (notice_partial),
    .beat_valid        (beat_valid[3]),
    .beat_index        (beat_index),
    .beat_half         (beat_half),
    .beat_data         (beat_data),
    .search_valid      (search_valid),
    .search_partial    (search_partial),
    .release_valid     (release_valid[3]),
    .release_index     (release_index[3]),
    .release_first_half(release_first_half[3]),
    .rdata_valid       (rdata_valid[3]),
    .rdata             (rdata[3]),
    .rdata_half        (rdata_half[3]),
    .rdata_requester   (rdata_requester[3]),
    .offer_valid       (offer_valid[3]),
    .offer_index       (offer_index[3]),
    .offer_next_valid  (offer_next_valid[3]),
    .offer_next_index  (offer_next_index[3]),
    .done_valid        (done_valid[3]),
    .done_index        (done_index[3]),
    .snoop_hold        (snoop_hold[3]),
    .drop_unallocated  (bank_drop_unallocated[3]),
    .drop_duplicate    (bank_drop_duplicate[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[5*CHAINS +: CHAINS] = '0;

  // RELEASE MUX TREE
  logic west_valid;
  logic [FLIT_BITS-1:0] west_data;
  logic west_half;
  logic [REQUESTER_BITS-1:0] west_requester;
  logic east_valid;
  logic [FLIT_BITS-1:0] east_data;
  logic east_half;
  logic [REQUESTER_BITS-1:0] east_requester;

  tru_release_stage u_release_west (
    .clk_core      (clk_core),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .near_valid    (rdata_valid[1]),
    .near_data     (rdata[1]),
    .near_half     (rdata_half[1]),
    .near_requester(rdata_requester[1]),
    .far_valid     (rdata_valid[0]),
    .far_data      (rdata[0]),
    .far_half      (rdata_half[0]),
    .far_requester (rdata_requester[0]),
    .out_valid     (west_valid),
    .out_data      (west_data),
    .out_half      (west_half),
    .out_requester (west_requester)
  );

  tru_release_stage u_release_east (
    .clk_core      (clk_core),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .near_valid    (rdata_valid[2]),
    .near_data     (rdata[2]),
    .near_half     (rdata_half[2]),
    .near_requester(rdata_requester[2]),
    .far_valid     (rdata_valid[3]),
    .far_data      (rdata[3]),
    .far_half      (rdata_half[3]),
    .far_requester (rdata_requester[3]),
    .out_valid     (east_valid),
    .out_data      (east_data),
    .out_half      (east_half),
    .out_requester (east_requester)
  );

  tru_release_stage u_release_centre (
    .clk_core      (clk_core),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .near_valid    (west_valid),
    .near_data     (west_data),
    .near_half     (west_half),
    .near_requester(west_requester),
    .far_valid     (east_valid),
    .far_data      (east_data),
    .far_half      (east_half),
    .far_requester (east_requester),
    .out_valid     (fab_rdata_valid),
    .out_data      (fab_rdata),
    .out_half      (fab_rdata_half),
    .out_requester (fab_rdata_id)
  );

  // ERRORS AND COUNTS
  // Beats reach the banks one a cycle, and with them at most one drop a cycle.
  always_ff @(posedge clk_core) begin
    if (!top_rst_n) begin
      drop_unallocated <= 1'b0;
      drop_duplicate <= 1'b0;
    end else begin
      drop_unallocated <= |bank_drop_unallocated;
      drop_duplicate <= |bank_drop_duplicate;
    end
  end

  assign line_released = tag_return_valid;

  assign error_set = {error_out_credit || error_rdata_credit,
                      error_completion,
                      error_bad_header,
                      error_snoop_overflow,
                      error_fab_srsp,
                      error_fab_req,
                      error_remote_credit,
                      error_link_drop};

endmodule
