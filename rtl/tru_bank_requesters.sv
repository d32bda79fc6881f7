// Requester and class store of a bank, written from allocation notices between release reads.
module tru_bank_requesters
  import tru_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      check_enable,          // high once the partition has seen its reset (simulation only)

  input  logic                      notice_valid,
  input  logic [INDEX_BITS-1:0]     notice_index,
  input  logic [REQUESTER_BITS-1:0] notice_requester,
  input  logic [1:0]                notice_class,

  input  logic                      read_valid,        // R0
  input  logic [INDEX_BITS-1:0]     read_index,
  input  logic                      requester_load,    // R0+1

  output logic [REQUESTER_BITS-1:0] rdata_requester
);

  localparam int ENTRY_BITS = 2 + REQUESTER_BITS;

  logic                      push;
  logic                      held_valid_q;
  logic [INDEX_BITS-1:0]     held_index_q;
  logic [ENTRY_BITS-1:0]     held_q;
  logic                      held_load;

  logic                      enable;
  logic                      write;
  logic [INDEX_BITS-1:0]     write_index;
  logic [ENTRY_BITS-1:0]     write_data;
  logic [INDEX_BITS-1:0]     address;
  logic [ENTRY_BITS-1:0]     read_data;

  // NOTICE BUFFER
  // The notice input register and one held entry form the two-entry buffer. A notice is
  // written from the input register unless a release read takes the port, and is then held
  // for one cycle. Notices and releases each come at most every second cycle, so the held
  // notice is always written in the next cycle, before another notice arrives.
  assign push = notice_valid && {1'b0, notice_index} < (INDEX_BITS + 1)'(TAGS_PER_BANK);
  assign held_load = push & read_valid;

  assign write = ~read_valid & (held_valid_q | push);
  assign write_index = held_valid_q ? held_index_q : notice_index;
  assign write_data = held_valid_q ? held_q : {notice_class, notice_requester};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= held_load;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_index_q <= notice_index;
      held_q <= {notice_class, notice_requester};
    end
  end

  always @(posedge clk) begin
    if (reset_n && check_enable) begin
      buffer_overflow: assert (!(held_valid_q && (read_valid || push)));
    end
  end

  // SRAM PORT
  // A release read wins the single port.
  assign enable = read_valid | write;
  assign address = read_valid ? read_index : write_index;

  tru_sram_64x28 u_store (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_data),
    .read_data (read_data)
  );

  // REQUESTER REGISTER
  always_ff @(posedge clk) begin
    if (requester_load) begin
      rdata_requester <= read_data[REQUESTER_BITS-1:0];
    end
  end

endmodule
