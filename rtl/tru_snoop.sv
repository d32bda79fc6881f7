// Snoop queue, snoop search in the banks and forwarding to fab_out.
module tru_snoop
  import tru_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,
  input  logic link_active,
  input  logic link_up,

  // RECEIVED SNOOPS
  input  logic [SLOTS-1:0] snoop_valid,
  input  logic [FLIT_BITS-1:0] header_data,
  output logic error_snoop_overflow,

  // SEARCH IN THE BANKS
  output logic search_valid,
  output logic [PARTIAL_BITS-1:0] search_partial,
  input  logic [BANKS-1:0] snoop_hold,

  // FAB_OUT
  output logic fab_out_valid,
  output logic [HDR_BITS-1:0] fab_out_hdr,
  input  logic fab_out_credit,
  output logic error_fab_credit,

  // SNOOP CREDITS TO PARTITION T
  output logic snoop_credit_valid,
  output logic [4:0] snoop_credit_count
);

  localparam int TYPE_BITS = 2;
  localparam int ENTRY_BITS = TYPE_BITS + SNOOP_ID_BITS + LINE_BITS;   // slot [43:0]
  localparam int QUEUE_BITS = $clog2(SNOOP_QUEUE_DEPTH);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int HOLD_DELAY = 4;        // search register to the first snoop_hold that answers it

  // ARRIVING SNOOPS IN SLOT ORDER
  logic [SLOT_BITS-1:0] slot_rank [SLOTS];
  logic [QUEUE_BITS:0] arriving;
  logic [QUEUE_BITS:0] space;
  logic [QUEUE_BITS:0] accepted;
  logic overflow;

  logic [SNOOP_QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue;
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0] queue_count;
  logic forward;

  always_comb begin
    arriving = '0;
    for (int j = 0; j < SLOTS; j++) begin
      slot_rank[j] = arriving[SLOT_BITS-1:0];
      arriving = arriving + (QUEUE_BITS+1)'(snoop_valid[j]);
    end
  end

  assign space = (QUEUE_BITS+1)'(SNOOP_QUEUE_DEPTH) - queue_count;
  assign overflow = arriving > space;
  assign accepted = overflow ? space : arriving;

  // WRITE LANES
  // Entry k is written only from lane k mod 4, which carries the snoop of rank (k - tail) mod 4.
  logic [SLOTS-1:0][ENTRY_BITS-1:0] lane;

  always_comb begin
    for (int l = 0; l < SLOTS; l++) begin
      lane[l] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (snoop_valid[j] && slot_rank[j] == SLOT_BITS'(l) - queue_tail[SLOT_BITS-1:0])
          lane[l] = lane[l] | header_data[j*HDR_BITS +: ENTRY_BITS];
      end
    end
  end

  // QUEUE ENTRIES
  logic [SNOOP_QUEUE_DEPTH-1:0] entry_write;

  always_comb begin
    for (int k = 0; k < SNOOP_QUEUE_DEPTH; k++)
      entry_write[k] = {1'b0, QUEUE_BITS'(k) - queue_tail} < accepted;
  end

  for (genvar k = 0; k < SNOOP_QUEUE_DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    tru_clock_gate u_entry_gate (
      .clk        (clk_core),
      .enable     (entry_write[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= lane[k % SLOTS];
    end

    assign queue[k] = entry;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      error_snoop_overflow <= 1'b0;
    end else begin
      queue_tail <= queue_tail + accepted[QUEUE_BITS-1:0];
      if (forward)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + accepted - (QUEUE_BITS+1)'(forward);
      error_snoop_overflow <= overflow;
    end
  end

  // SEARCH
  logic [ENTRY_BITS-1:0] head_entry;
  logic search_start;
  logic search_busy;
  logic [2:0] search_age;
  logic [BANKS-1:0] hold_q;
  logic out_credit_available;

  always_comb begin
    head_entry = '0;
    for (int k = 0; k < SNOOP_QUEUE_DEPTH; k++)
      head_entry = head_entry | ({ENTRY_BITS{queue_head == QUEUE_BITS'(k)}} & queue[k]);
  end
  assign search_start = !search_busy && queue_count != '0 && link_active;
  assign forward = search_busy && search_age == 3'(HOLD_DELAY) && hold_q == '0
                && out_credit_available && link_active;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hold_q <= '0;
      search_valid <= 1'b0;
      search_busy <= 1'b0;
      search_age <= '0;
    end else begin
      hold_q <= snoop_hold;
      search_valid <= search_start;
      if (search_start)
        search_busy <= 1'b1;
      else if (forward)
        search_busy <= 1'b0;
      if (search_start)
        search_age <= '0;
      else if (search_age != 3'(HOLD_DELAY))
        search_age <= search_age + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    search_partial <= head_entry[PARTIAL_BITS-1:0];
  end

  // FORWARD
  logic [HDR_BITS-1:0] out_header;

  tru_fab_credit #(
    .COST(1)
  ) u_out_credit (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .credit        (fab_out_credit),
    .take          (forward),
    .available     (out_credit_available),
    .error_overflow(error_fab_credit)
  );

  always_comb begin
    out_header = '0;
    out_header[HDR_CODE_LSB +: TYPE_BITS] = head_entry[LINE_BITS + SNOOP_ID_BITS +: TYPE_BITS];
    out_header[HDR_ID_LSB +: SNOOP_ID_BITS] = head_entry[LINE_BITS +: SNOOP_ID_BITS];
    out_header[HDR_LINE_LSB +: LINE_BITS] = head_entry[LINE_BITS-1:0];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      fab_out_valid <= 1'b0;
    else
      fab_out_valid <= forward;
  end

  always_ff @(posedge clk_core) begin
    if (forward)
      fab_out_hdr <= out_header;
  end

  // SNOOP CREDITS
  // The initial grant never meets a forward, because the link comes up once per core reset
  // with the queue empty.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      snoop_credit_valid <= 1'b0;
    else
      snoop_credit_valid <= link_up || forward;
  end

  always_ff @(posedge clk_core) begin
    snoop_credit_count <= link_up ? 5'(SNOOP_QUEUE_DEPTH) : 5'd1;
  end

endmodule
