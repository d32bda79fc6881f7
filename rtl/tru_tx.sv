// Partition T: request and snoop response queues, tag allocation, writeback table and flit packer.
module tru_tx
  import tru_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  input  logic                      fab_req_valid,
  input  logic [HDR_BITS-1:0]       fab_req_hdr,
  output logic [2:0]                fab_req_credit,
  input  logic                      fab_srsp_valid,
  input  logic [HDR_BITS-1:0]       fab_srsp_hdr,
  output logic                      fab_srsp_credit,

  output logic                      lp_valid,
  output logic [FLIT_BITS-1:0]      lp_data,
  input  logic                      pl_trdy,

  input  logic                      link_active,
  input  logic [2:0]                cfg_class_enable,
  input  logic [6:0]                cfg_tag_limit,
  input  logic [23:0]               cfg_credit_limit,

  input  logic                      credit_valid,
  input  logic [1:0]                credit_class,
  input  logic [2:0]                credit_count,
  input  logic                      completion_valid,
  input  logic [WB_ID_BITS-1:0]     completion_id,
  input  logic                      tag_return_valid,
  input  logic [TAG_BITS-1:0]       tag_return,
  input  logic                      order_credit,
  input  logic                      snoop_credit_valid,
  input  logic [4:0]                snoop_credit_count,

  output logic                      notice_valid,
  output logic [TAG_BITS-1:0]       notice_tag,
  output logic [REQUESTER_BITS-1:0] notice_requester,
  output logic [1:0]                notice_class,
  output logic [PARTIAL_BITS-1:0]   notice_partial,

  output logic                      error_remote_credit,
  output logic                      error_fab_req,
  output logic                      error_fab_srsp,
  output logic                      error_completion
);

  localparam int READ_BITS = REQUESTER_BITS + LINE_BITS;
  localparam int WRITEBACK_BITS = WB_ID_BITS + LINE_BITS;
  localparam int RESPONSE_BITS = 2 + SNOOP_ID_BITS + LINE_BITS;

  // SCAN
  // Scan chains are stitched after synthesis, and no reset synchronizer here needs test_mode.
  assign scan_out = '0;

  // EDGE REGISTERS
  logic                  reset_n;
  logic                  link_active_q;
  logic                  fab_req_valid_q;
  logic [HDR_BITS-1:0]   fab_req_hdr_q;
  logic                  fab_srsp_valid_q;
  logic [HDR_BITS-1:0]   fab_srsp_hdr_q;
  logic [2:0]            class_enable_q;
  logic [6:0]            tag_limit_q;
  logic [23:0]           credit_limit_q;
  logic                  credit_valid_q;
  logic [1:0]            credit_class_q;
  logic [2:0]            credit_count_q;
  logic                  completion_valid_q;
  logic [WB_ID_BITS-1:0] completion_id_q;
  logic                  tag_return_valid_q;
  logic [TAG_BITS-1:0]   tag_return_q;
  logic                  order_credit_q;
  logic                  snoop_credit_valid_q;
  logic [4:0]            snoop_credit_count_q;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      link_active_q <= 1'b0;
      fab_req_valid_q <= 1'b0;
      fab_srsp_valid_q <= 1'b0;
      credit_valid_q <= 1'b0;
      completion_valid_q <= 1'b0;
      tag_return_valid_q <= 1'b0;
      order_credit_q <= 1'b0;
      snoop_credit_valid_q <= 1'b0;
    end else begin
      link_active_q <= link_active;
      fab_req_valid_q <= fab_req_valid;
      fab_srsp_valid_q <= fab_srsp_valid;
      credit_valid_q <= credit_valid;
      completion_valid_q <= completion_valid;
      tag_return_valid_q <= tag_return_valid;
      order_credit_q <= order_credit;
      snoop_credit_valid_q <= snoop_credit_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    fab_req_hdr_q <= fab_req_hdr;
    fab_srsp_hdr_q <= fab_srsp_hdr;
    class_enable_q <= cfg_class_enable;
    tag_limit_q <= cfg_tag_limit;
    credit_limit_q <= cfg_credit_limit;
    credit_class_q <= credit_class;
    credit_count_q <= credit_count;
    completion_id_q <= completion_id;
    tag_return_q <= tag_return;
    snoop_credit_count_q <= snoop_credit_count;
  end

  // WRITEBACK TABLE
  logic                      cam_alloc_valid;
  logic [LINE_BITS-1:0]      cam_alloc_line;
  logic                      cam_free_valid;
  logic [WB_ID_BITS-1:0]     cam_free_id;
  logic [WB_ENTRIES-1:0]     cam_unsent;
  logic [ORDERED_COUNT_BITS-1:0]  ordered_tail;
  logic [OTHER_COUNT_BITS-1:0]    other_tail;
  logic [RESPONSE_COUNT_BITS-1:0] response_tail;
  logic                      ordered_loaded;
  logic                      other_loaded;
  logic                      response_loaded;
  logic [LINE_BITS-1:0]      request_line;
  logic                      request_ordered;
  logic [LINE_BITS-1:0]      response_line;
  logic [WB_ENTRIES-1:0]     request_match;
  logic [WB_ENTRIES-1:0]     response_match;
  logic                      writeback_completed;
  logic                      pop_writeback;
  logic [WRITEBACK_BITS-1:0] writeback_data;

  tru_tx_writeback_cam u_cam (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .alloc_valid       (cam_alloc_valid),
    .alloc_line        (cam_alloc_line),
    .sent_valid        (pop_writeback),
    .sent_id           (writeback_data[LINE_BITS +: WB_ID_BITS]),
    .completion_valid  (completion_valid_q),
    .completion_id     (completion_id_q),
    .ordered_tail      (ordered_tail),
    .other_tail        (other_tail),
    .response_tail     (response_tail),
    .ordered_loaded    (ordered_loaded),
    .other_loaded      (other_loaded),
    .response_loaded   (response_loaded),
    .request_line      (request_line),
    .request_ordered   (request_ordered),
    .response_line     (response_line),
    .free_valid        (cam_free_valid),
    .free_id           (cam_free_id),
    .unsent            (cam_unsent),
    .request_match     (request_match),
    .response_match    (response_match),
    .completed         (writeback_completed),
    .error_completion  (error_completion)
  );

  // REQUEST QUEUES
  logic                 pop_ordered;
  logic                 pop_other;
  logic                 ordered_valid;
  logic                 ordered_busy;
  logic [READ_BITS-1:0] ordered_data;
  logic                 other_valid;
  logic                 other_busy;
  logic [READ_BITS-1:0] other_data;
  logic                 writeback_valid;

  tru_tx_request_queue u_requests (
    .clk                  (clk_core),
    .reset_n              (reset_n),
    .header_valid         (fab_req_valid_q),
    .header               (fab_req_hdr_q),
    .error_fab_req        (error_fab_req),
    .cam_free_valid       (cam_free_valid),
    .cam_free_id          (cam_free_id),
    .cam_alloc_valid      (cam_alloc_valid),
    .cam_alloc_line       (cam_alloc_line),
    .cam_unsent           (cam_unsent),
    .ordered_tail         (ordered_tail),
    .other_tail           (other_tail),
    .ordered_loaded       (ordered_loaded),
    .other_loaded         (other_loaded),
    .search_line          (request_line),
    .search_ordered       (request_ordered),
    .search_match         (request_match),
    .pop_ordered          (pop_ordered),
    .pop_other            (pop_other),
    .pop_writeback        (pop_writeback),
    .ordered_valid        (ordered_valid),
    .ordered_busy         (ordered_busy),
    .ordered_data         (ordered_data),
    .other_valid          (other_valid),
    .other_busy           (other_busy),
    .other_data           (other_data),
    .writeback_valid      (writeback_valid),
    .writeback_data       (writeback_data)
  );

  // SNOOP RESPONSE QUEUE
  logic                     pop_response;
  logic                     response_valid;
  logic                     response_busy;
  logic [RESPONSE_BITS-1:0] response_data;

  tru_tx_response_queue u_responses (
    .clk                  (clk_core),
    .reset_n              (reset_n),
    .header_valid         (fab_srsp_valid_q),
    .header               (fab_srsp_hdr_q),
    .error_fab_srsp       (error_fab_srsp),
    .cam_unsent           (cam_unsent),
    .tail                 (response_tail),
    .loaded               (response_loaded),
    .search_line          (response_line),
    .search_match         (response_match),
    .pop                  (pop_response),
    .head_valid           (response_valid),
    .head_busy            (response_busy),
    .head_data            (response_data)
  );

  // TAG FREE MAP
  logic                tag_available;
  logic [TAG_BITS-1:0] tag;

  tru_tx_tag_map u_tags (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .tag_limit   (tag_limit_q),
    .return_valid(tag_return_valid_q),
    .return_tag  (tag_return_q),
    .allocate    (pop_ordered || pop_other),
    .available   (tag_available),
    .tag         (tag)
  );

  // CREDITS
  logic [3:0] remote_available;
  logic       order_available;
  logic       grant_valid;
  logic [4:0] grant_count;
  logic       grant_sent;

  tru_tx_link_credits u_link_credits (
    .clk                (clk_core),
    .reset_n            (reset_n),
    .credit_limit       (credit_limit_q),
    .credit_valid       (credit_valid_q),
    .credit_class       (credit_class_q),
    .credit_count       (credit_count_q),
    .sent               ({pop_response, pop_writeback, pop_other, pop_ordered}),
    .remote_available   (remote_available),
    .error_remote_credit(error_remote_credit),
    .order_credit       (order_credit_q),
    .order_available    (order_available),
    .snoop_credit_valid (snoop_credit_valid_q),
    .snoop_credit_count (snoop_credit_count_q),
    .grant_sent         (grant_sent),
    .grant_valid        (grant_valid),
    .grant_count        (grant_count)
  );

  tru_tx_fabric_credits u_fabric_credits (
    .clk                (clk_core),
    .reset_n            (reset_n),
    .link_active        (link_active_q),
    .ordered_sent       (pop_ordered),
    .other_sent         (pop_other),
    .writeback_completed(writeback_completed),
    .response_sent      (pop_response),
    .fab_req_credit     (fab_req_credit),
    .fab_srsp_credit    (fab_srsp_credit)
  );

  // FLIT PACKER
  logic                 fifo_room;
  logic                 push;
  logic [FLIT_BITS-1:0] flit;

  tru_tx_packer u_packer (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .link_active     (link_active_q),
    .fifo_room       (fifo_room),
    .class_enable    (class_enable_q),
    .ordered_valid   (ordered_valid),
    .ordered_busy    (ordered_busy),
    .ordered_data    (ordered_data),
    .other_valid     (other_valid),
    .other_busy      (other_busy),
    .other_data      (other_data),
    .writeback_valid (writeback_valid),
    .writeback_data  (writeback_data),
    .response_valid  (response_valid),
    .response_busy   (response_busy),
    .response_data   (response_data),
    .remote_available(remote_available),
    .order_available (order_available),
    .tag_available   (tag_available),
    .tag             (tag),
    .grant_valid     (grant_valid),
    .grant_count     (grant_count),
    .push            (push),
    .flit            (flit),
    .pop_ordered     (pop_ordered),
    .pop_other       (pop_other),
    .pop_writeback   (pop_writeback),
    .pop_response    (pop_response),
    .grant_sent      (grant_sent),
    .notice_valid    (notice_valid),
    .notice_tag      (notice_tag),
    .notice_requester(notice_requester),
    .notice_class    (notice_class),
    .notice_partial  (notice_partial)
  );

  // TRANSMIT FIFO
  tru_tx_output_fifo u_fifo (
    .clk     (clk_core),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .flush   (!link_active_q),
    .push    (push),
    .flit    (flit),
    .room    (fifo_room),
    .lp_valid(lp_valid),
    .lp_data (lp_data),
    .pl_trdy (pl_trdy)
  );

endmodule
