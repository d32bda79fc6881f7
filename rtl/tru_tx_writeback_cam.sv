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

  input  logic [LINE_BITS-1:0]  request_line,
  input  logic [LINE_BITS-1:0]  response_line,

  output logic                  free_valid,
  output logic [WB_ID_BITS-1:0] free_id,
  output logic [WB_ENTRIES-1:0] alloc_select,
  output logic [WB_ENTRIES-1:0] last_alloc_select,
  output logic [WB_ENTRIES-1:0] unsent,
  output logic [WB_ENTRIES-1:0] request_match,
  output logic                  request_alloc_hit,
  output logic [WB_ENTRIES-1:0] response_match,
  output logic                  response_alloc_hit,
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
  logic [WB_ENTRIES-1:0] last_alloc_select_q;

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

  // The entry offered last cycle is kept for the head buffers, which add a late hit on it.
  always_ff @(posedge clk) begin
    last_alloc_select_q <= alloc_select;
  end

  assign last_alloc_select = last_alloc_select_q;

  // LINE REGISTERS
  // Each entry's line register has its own clock gate, as it loads only at allocation.
  for (genvar i = 0; i < WB_ENTRIES; i++) begin : g_line

    logic                 gated_clk;
    logic [LINE_BITS-1:0] line_q;

    tru_clock_gate u_gate (
      .clk        (clk),
      .enable     (alloc_valid && alloc_select[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line_q <= alloc_line;
    end

    assign entry_line[i] = line_q;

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
  // The entry being allocated this cycle is reported apart, as a hit on the incoming line.
  assign request_alloc_hit = alloc_valid && alloc_line == request_line;
  assign response_alloc_hit = alloc_valid && alloc_line == response_line;
  assign unsent = valid_q & ~sent_q;

  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      request_match[i] = unsent[i] && entry_line[i] == request_line;
      response_match[i] = unsent[i] && entry_line[i] == response_line;
    end
  end

  assign free_valid = free_valid_q;
  assign free_id = free_id_q;
  assign completed = completed_q;
  assign error_completion = error_completion_q;

endmodule
