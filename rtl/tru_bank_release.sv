// Release command pipeline of a bank, from its input register to the clearing of the tag.
module tru_bank_release
  import tru_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     check_enable,          // high once the partition has seen its reset (simulation only)

  input  logic                     release_valid,    // R0
  input  logic [INDEX_BITS-1:0]    release_index,
  input  logic                     release_first,

  output logic                     read_valid,
  output logic [INDEX_BITS-1:0]    read_index,
  output logic                     read_half,
  output logic                     requester_load,
  output logic [TAGS_PER_BANK-1:0] clear_select
);

  localparam int LAST_STAGE = 5;                     // R0+5 holds the last beat at fab_rdata

  logic [LAST_STAGE:1]   stage_valid_q;
  logic [INDEX_BITS-1:0] stage_index_q [1:LAST_STAGE];
  logic                  second_half_q;
  logic                  clear_valid;
  logic [INDEX_BITS-1:0] clear_index;

  // STAGES R0+1 TO R0+5
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[LAST_STAGE-1:1], release_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_index_q[1] <= release_index;
    second_half_q <= ~release_first;
    for (int s = 2; s <= LAST_STAGE; s++) begin
      stage_index_q[s] <= stage_index_q[s-1];
    end
  end

  // SRAM READS
  // The first half is read in R0 and the second in R0+1. Releases are at least two cycles
  // apart, so the two never fall in one cycle and the SRAMs can share one read address.
  assign read_valid = release_valid | stage_valid_q[1];
  assign read_index = release_valid ? release_index : stage_index_q[1];
  assign read_half = release_valid ? release_first : second_half_q;

  assign requester_load = stage_valid_q[1];

  // TAG CLEAR
  assign clear_valid = stage_valid_q[LAST_STAGE];
  assign clear_index = stage_index_q[LAST_STAGE];

  always_comb begin
    for (int i = 0; i < TAGS_PER_BANK; i++) begin
      clear_select[i] = clear_valid && clear_index == INDEX_BITS'(i);
    end
  end

  // Consecutive releases would put two beats into the output register at once.
  always @(posedge clk) begin
    if (reset_n && check_enable) begin
      release_spacing: assert (!(release_valid && stage_valid_q[1]));
    end
  end

endmodule
