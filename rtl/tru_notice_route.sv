// Allocation notice register between partition T and the banks.
module tru_notice_route
  import tru_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,

  // FROM PARTITION T
  input  logic notice_valid,
  input  logic [TAG_BITS-1:0] notice_tag,
  input  logic [REQUESTER_BITS-1:0] notice_requester,
  input  logic [1:0] notice_class,
  input  logic [PARTIAL_BITS-1:0] notice_partial,

  // TO THE BANKS
  output logic [BANKS-1:0] bank_notice_valid,
  output logic [INDEX_BITS-1:0] bank_notice_index,
  output logic [REQUESTER_BITS-1:0] bank_notice_requester,
  output logic [1:0] bank_notice_class,
  output logic [PARTIAL_BITS-1:0] bank_notice_partial,

  // ORDER QUEUE PUSH
  output logic order_push,
  output logic [TAG_BITS-1:0] order_push_tag
);

  localparam int BANK_BITS = TAG_BITS - INDEX_BITS;

  logic [BANK_BITS-1:0] notice_bank;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_notice_valid <= '0;
      order_push <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        bank_notice_valid[b] <= notice_valid && notice_tag[INDEX_BITS +: BANK_BITS] == BANK_BITS'(b);
      order_push <= notice_valid && notice_class == CLASS_ORDERED;
    end
  end

  always_ff @(posedge clk_core) begin
    notice_bank <= notice_tag[INDEX_BITS +: BANK_BITS];
    bank_notice_index <= notice_tag[INDEX_BITS-1:0];
    bank_notice_requester <= notice_requester;
    bank_notice_class <= notice_class;
    bank_notice_partial <= notice_partial;
  end

  assign order_push_tag = {notice_bank, bank_notice_index};

endmodule
