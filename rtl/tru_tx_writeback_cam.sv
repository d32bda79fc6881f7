// Line addresses of the writebacks held from acceptance until their completion.
module tru_tx_writeback_cam
  import tru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  alloc_valid,
  input  logic [LINE_BITS-1:0]  alloc_line,
  input  logic                  sent_valid,
  input  logic [WB_ID_BITS-1:0] sent_id,
  input  logic                  completion_valid,
  input  logic [WB_ID_BITS-1:0] completion_id,

  input  logic [ORDERED_COUNT_BITS-1:0]  ordered_tail,
  input  logic [OTHER_COUNT_BITS-1:0]    other_tail,
  input  logic [RESPONSE_COUNT_BITS-1:0] response_tail,
  input  logic                  ordered_loaded,
  input  logic                  other_loaded,
  input  logic                  response_loaded,

  input  logic [LINE_BITS-1:0]  request_line,
  input  logic                  request_ordered,
  input  logic [LINE_BITS-1:0]  response_line,

  output logic                  free_valid,
  output logic [WB_ID_BITS-1:0] free_id,
  output logic [WB_ENTRIES-1:0] unsent,
  output logic [WB_ENTRIES-1:0] request_match,
  output logic [WB_ENTRIES-1:0] response_match,
  output logic                  completed,
  output logic                  error_completion
);

  logic [WB_ENTRIES-1:0] valid_q;
  logic [WB_ENTRIES-1:0] sent_q;
  logic [LINE_BITS-1:0]  entry_line [WB_ENTRIES];
  logic                  free_valid_q;
  logic [WB_ID_BITS-1:0] free_id_q;
  logic                  completed_q;
  logic                  error_completion_q;

  logic [WB_ENTRIES-1:0] alloc_select;
  logic [WB_ENTRIES-1:0] sent_select;
  logic [WB_ENTRIES-1:0] completion_select;
  logic [WB_ENTRIES-1:0] release_select;
  logic [WB_ENTRIES-1:0] valid_next;
  logic                  completion_accepted;
  logic                  next_free_valid;
  logic [WB_ID_BITS-1:0] next_free_id;

  // ENTRY DECODE
  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      alloc_select[i] = free_id_q == WB_ID_BITS'(i);
      sent_select[i] = sent_valid && sent_id == WB_ID_BITS'(i);
      completion_select[i] = completion_id == WB_ID_BITS'(i);
    end
  end

  assign completion_accepted = completion_valid && |(completion_select & valid_q & sent_q);
  assign release_select = completion_accepted ? completion_select : '0;
  assign valid_next = (valid_q & ~release_select) | (alloc_valid ? alloc_select : '0);

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      sent_q <= '0;
    end else begin
      valid_q <= valid_next;
      for (int i = 0; i < WB_ENTRIES; i++) begin
        if (alloc_valid && alloc_select[i]) begin
          sent_q[i] <= 1'b0;
        end else if (sent_select[i]) begin
          sent_q[i] <= 1'b1;
        end
      end
    end
  end

  // LOAD COUNTS
  // Headers of each queue that have entered its head buffer, with a wrap bit.
  logic [ORDERED_COUNT_BITS-1:0]  ordered_load_q;
  logic [OTHER_COUNT_BITS-1:0]    other_load_q;
  logic [RESPONSE_COUNT_BITS-1:0] response_load_q;
  logic [ORDERED_COUNT_BITS-1:0]  ordered_load_next;
  logic [OTHER_COUNT_BITS-1:0]    other_load_next;
  logic [RESPONSE_COUNT_BITS-1:0] response_load_next;

  assign ordered_load_next = ordered_load_q + ORDERED_COUNT_BITS'(ordered_loaded);
  assign other_load_next = other_load_q + OTHER_COUNT_BITS'(other_loaded);
  assign response_load_next = response_load_q + RESPONSE_COUNT_BITS'(response_loaded);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ordered_load_q <= '0;
      other_load_q <= '0;
      response_load_q <= '0;
    end else begin
      ordered_load_q <= ordered_load_next;
      other_load_q <= other_load_next;
      response_load_q <= response_load_next;
    end
  end

  // ENTRY AGE
  // An entry keeps each queue's tail at its allocation. Once that queue's load count
  // reaches it, every header loaded from then on was sampled after the writeback, and the
  // sticky older flag says so for good, however often the queue wraps while the
  // writeback waits. The flag is set from the next load count, so the search reads it
  // from a flop.
  logic [WB_ENTRIES-1:0] ordered_older_q;
  logic [WB_ENTRIES-1:0] other_older_q;
  logic [WB_ENTRIES-1:0] response_older_q;
  logic [WB_ENTRIES-1:0] ordered_reached;
  logic [WB_ENTRIES-1:0] other_reached;
  logic [WB_ENTRIES-1:0] response_reached;
  logic                  ordered_empty;
  logic                  other_empty;
  logic                  response_empty;

  assign ordered_empty = ordered_load_next == ordered_tail;
  assign other_empty = other_load_next == other_tail;
  assign response_empty = response_load_next == response_tail;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      if (alloc_valid && alloc_select[i]) begin
        ordered_older_q[i] <= ordered_empty;
        other_older_q[i] <= other_empty;
        response_older_q[i] <= response_empty;
      end else begin
        ordered_older_q[i] <= ordered_older_q[i] || ordered_reached[i];
        other_older_q[i] <= other_older_q[i] || other_reached[i];
        response_older_q[i] <= response_older_q[i] || response_reached[i];
      end
    end
  end

  // LINE AND TAIL REGISTERS
  // Each entry's registers have their own clock gate, as they load only at allocation.
  for (genvar i = 0; i < WB_ENTRIES; i++) begin : g_line

    logic                           gated_clk;
    logic [LINE_BITS-1:0]           line_q;
    logic [ORDERED_COUNT_BITS-1:0]  ordered_tail_q;
    logic [OTHER_COUNT_BITS-1:0]    other_tail_q;
    logic [RESPONSE_COUNT_BITS-1:0] response_tail_q;

    tru_clock_gate u_gate (
      .clk        (clk),
      .enable     (alloc_valid && alloc_select[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line_q <= alloc_line;
      ordered_tail_q <= ordered_tail;
      other_tail_q <= other_tail;
      response_tail_q <= response_tail;
    end

    assign entry_line[i] = line_q;
    assign ordered_reached[i] = ordered_load_next == ordered_tail_q;
    assign other_reached[i] = other_load_next == other_tail_q;
    assign response_reached[i] = response_load_next == response_tail_q;

  end

  // FREE ENTRY CANDIDATE
  // The candidate is found from the next state, so an entry allocated now is never offered again.
  tru_tx_find_first #(
    .WIDTH(WB_ENTRIES)
  ) u_free (
    .request(~valid_next),
    .found  (next_free_valid),
    .index  (next_free_id)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid_q <= 1'b0;
      free_id_q <= '0;
    end else begin
      free_valid_q <= next_free_valid;
      free_id_q <= next_free_id;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      completed_q <= 1'b0;
      error_completion_q <= 1'b0;
    end else begin
      completed_q <= completion_accepted;
      error_completion_q <= completion_valid && !completion_accepted;
    end
  end

  // LINE SEARCH
  // A header entering its head buffer matches only the unsent writebacks older than it.
  // Later writebacks are younger, so the buffer adds none.
  logic [WB_ENTRIES-1:0] request_older;

  assign unsent = valid_q & ~sent_q;
  assign request_older = request_ordered ? ordered_older_q : other_older_q;

  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      request_match[i] = unsent[i] && request_older[i] && entry_line[i] == request_line;
      response_match[i] = unsent[i] && response_older_q[i] && entry_line[i] == response_line;
    end
  end

  assign free_valid = free_valid_q;
  assign free_id = free_id_q;
  assign completed = completed_q;
  assign error_completion = error_completion_q;

endmodule
