// Per-tag flags and partial addresses of a bank, with beat acceptance.
module tru_bank_tags
  import tru_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic                     notice_valid,
  input  logic [INDEX_BITS-1:0]    notice_index,
  input  logic [1:0]               notice_class,
  input  logic [PARTIAL_BITS-1:0]  notice_partial,

  input  logic                     beat_valid,
  input  logic [INDEX_BITS-1:0]    beat_index,
  input  logic                     beat_half,

  input  logic                     release_valid,
  input  logic [INDEX_BITS-1:0]    release_index,
  input  logic [TAGS_PER_BANK-1:0] clear_select,

  output logic [TAGS_PER_BANK-1:0] completed,
  output logic [TAGS_PER_BANK-1:0] ordered,
  output logic [TAGS_PER_BANK-1:0] releasing,
  output logic [PARTIAL_BITS-1:0]  partial [TAGS_PER_BANK],
  output logic                     accept,

  output logic                     done_valid,
  output logic [INDEX_BITS-1:0]    done_index,
  output logic                     drop_unallocated,
  output logic                     drop_duplicate
);

  logic [TAGS_PER_BANK-1:0] allocated_q;            // also held for snoops
  logic [TAGS_PER_BANK-1:0] received0_q;
  logic [TAGS_PER_BANK-1:0] received1_q;
  logic [TAGS_PER_BANK-1:0] completed_q;
  logic [TAGS_PER_BANK-1:0] ordered_q;
  logic [TAGS_PER_BANK-1:0] releasing_q;
  logic [PARTIAL_BITS-1:0]  partial_q [TAGS_PER_BANK];

  localparam int OPEN_DELAY = 3;                    // notice input register to the tag's opening
  logic                     open_valid_q [OPEN_DELAY];
  logic [INDEX_BITS-1:0]    open_index_q [OPEN_DELAY];

  logic [TAGS_PER_BANK-1:0] notice_select;
  logic [TAGS_PER_BANK-1:0] open_select;
  logic [TAGS_PER_BANK-1:0] beat_position;
  logic [TAGS_PER_BANK-1:0] release_select;
  logic [TAGS_PER_BANK-1:0] beat_hit;
  logic [TAGS_PER_BANK-1:0] received0_next;
  logic [TAGS_PER_BANK-1:0] received1_next;

  logic beat_allocated;
  logic beat_received0;
  logic beat_received1;
  logic beat_ordered;
  logic beat_duplicate;
  logic beat_completes;

  // INDEX DECODE
  // Indices at or above TAGS_PER_BANK select nothing, so they are never allocated.
  always_comb begin
    for (int i = 0; i < TAGS_PER_BANK; i++) begin
      notice_select[i] = notice_valid && notice_index == INDEX_BITS'(i);
      open_select[i] = open_valid_q[OPEN_DELAY-1] && open_index_q[OPEN_DELAY-1] == INDEX_BITS'(i);
      beat_position[i] = beat_index == INDEX_BITS'(i);
      release_select[i] = release_valid && release_index == INDEX_BITS'(i);
    end
  end

  // OPENING DELAY
  // A notice opens its tag to beats three cycles after the notice input register, the first cycle
  // in which a beat sent after the read's flit left lp_data can be in the beat input register.
  // Earlier beats for the tag are strays of its previous line and are dropped as unallocated.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < OPEN_DELAY; s++) begin
        open_valid_q[s] <= 1'b0;
      end
    end else begin
      open_valid_q[0] <= notice_valid;
      for (int s = 1; s < OPEN_DELAY; s++) begin
        open_valid_q[s] <= open_valid_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    open_index_q[0] <= notice_index;
    for (int s = 1; s < OPEN_DELAY; s++) begin
      open_index_q[s] <= open_index_q[s-1];
    end
  end

  // BEAT LOOKUP
  assign beat_allocated = |(allocated_q & beat_position);
  assign beat_received0 = |(received0_q & beat_position);
  assign beat_received1 = |(received1_q & beat_position);
  assign beat_ordered = |(ordered_q & beat_position);

  assign beat_duplicate = beat_half ? beat_received1 : beat_received0;
  assign accept = beat_valid & beat_allocated & ~beat_duplicate;
  assign beat_completes = beat_half ? beat_received0 : beat_received1;

  // FLAGS
  // Each tag sets its own flags from the decoded beat, so the 64-way lookup above feeds
  // only the write register and the pulses. A line is completed exactly when both halves are in.
  assign beat_hit = {TAGS_PER_BANK{beat_valid}} & beat_position & allocated_q;
  assign received0_next = received0_q | (beat_hit & {TAGS_PER_BANK{~beat_half}});
  assign received1_next = received1_q | (beat_hit & {TAGS_PER_BANK{beat_half}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocated_q <= '0;
      received0_q <= '0;
      received1_q <= '0;
      completed_q <= '0;
      releasing_q <= '0;
    end else begin
      allocated_q <= (allocated_q | open_select) & ~clear_select;
      received0_q <= received0_next & ~clear_select;
      received1_q <= received1_next & ~clear_select;
      completed_q <= received0_next & received1_next & ~clear_select;
      releasing_q <= (releasing_q | release_select) & ~clear_select;
    end
  end

  // Both are read only while the tag is allocated, so a notice loads them and nothing clears them.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS_PER_BANK; i++) begin
      if (notice_select[i]) begin
        ordered_q[i] <= notice_class == CLASS_ORDERED;
        partial_q[i] <= notice_partial;
      end
    end
  end

  assign completed = completed_q;
  assign ordered = ordered_q;
  assign releasing = releasing_q;
  assign partial = partial_q;

  // DONE NOTICE AND DROPS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
      done_index <= '0;
      drop_unallocated <= 1'b0;
      drop_duplicate <= 1'b0;
    end else begin
      done_valid <= accept & beat_completes & beat_ordered;
      drop_unallocated <= beat_valid & ~beat_allocated;
      drop_duplicate <= beat_valid & beat_allocated & beat_duplicate;
      if (beat_valid) begin
        done_index <= beat_index;
      end
    end
  end

endmodule
