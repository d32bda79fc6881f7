// Flit packer: picks the headers that may go this cycle and fills the slots from slot 0.
module tru_tx_packer
  import tru_pkg::*;
#(
  localparam int READ_BITS = REQUESTER_BITS + LINE_BITS,
  localparam int WRITEBACK_BITS = WB_ID_BITS + LINE_BITS,
  localparam int RESPONSE_BITS = 2 + SNOOP_ID_BITS + LINE_BITS
) (
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      link_active,
  input  logic                      fifo_room,
  input  logic [2:0]                class_enable,

  input  logic                      ordered_valid,
  input  logic                      ordered_busy,
  input  logic [READ_BITS-1:0]      ordered_data,
  input  logic                      other_valid,
  input  logic                      other_busy,
  input  logic [READ_BITS-1:0]      other_data,
  input  logic                      writeback_valid,
  input  logic [WRITEBACK_BITS-1:0] writeback_data,
  input  logic                      response_valid,
  input  logic                      response_busy,
  input  logic [RESPONSE_BITS-1:0]  response_data,

  input  logic [3:0]                remote_available,
  input  logic                      order_available,
  input  logic                      tag_available,
  input  logic [TAG_BITS-1:0]       tag,
  input  logic                      grant_valid,
  input  logic [4:0]                grant_count,

  output logic                      push,
  output logic [FLIT_BITS-1:0]      flit,
  output logic                      pop_ordered,
  output logic                      pop_other,
  output logic                      pop_writeback,
  output logic                      pop_response,
  output logic                      grant_sent,

  output logic                      notice_valid,
  output logic [TAG_BITS-1:0]       notice_tag,
  output logic [REQUESTER_BITS-1:0] notice_requester,
  output logic [1:0]                notice_class,
  output logic [PARTIAL_BITS-1:0]   notice_partial
);

  // HEADERS THAT MAY GO
  logic send_enable;
  logic grant_go;
  logic writeback_go;
  logic response_go;
  logic ordered_ready;
  logic other_ready;
  logic ordered_go;
  logic other_go;
  logic read_go;
  logic other_turn_q;                               // other reads first when both are ready

  assign send_enable = link_active && fifo_room;
  assign grant_go = send_enable && grant_valid;
  assign writeback_go = send_enable && writeback_valid && class_enable[CLASS_WRITEBACK] && remote_available[CREDIT_WRITEBACK];
  assign response_go = send_enable && response_valid && !response_busy && remote_available[CREDIT_SNOOP_RESPONSE];
  assign ordered_ready = ordered_valid && !ordered_busy && class_enable[CLASS_ORDERED] && remote_available[CREDIT_ORDERED] && order_available;
  assign other_ready = other_valid && !other_busy && class_enable[CLASS_OTHER] && remote_available[CREDIT_OTHER];
  assign ordered_go = send_enable && tag_available && ordered_ready && !(other_ready && other_turn_q);
  assign other_go = send_enable && tag_available && other_ready && !(ordered_ready && !other_turn_q);
  assign read_go = ordered_go || other_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      other_turn_q <= 1'b0;
    end else if (read_go) begin
      other_turn_q <= ordered_go;
    end
  end

  assign push = grant_go || writeback_go || response_go || read_go;
  assign pop_ordered = ordered_go;
  assign pop_other = other_go;
  assign pop_writeback = writeback_go;
  assign pop_response = response_go;
  assign grant_sent = grant_go;

  // SLOT CONTENTS
  logic [HDR_BITS-1:0] grant_slot;
  logic [HDR_BITS-1:0] writeback_slot;
  logic [HDR_BITS-1:0] response_slot;
  logic [HDR_BITS-1:0] ordered_slot;
  logic [HDR_BITS-1:0] other_slot;

  assign grant_slot = {KIND_CREDIT, 22'd0, grant_count, 34'd0};
  assign writeback_slot = {KIND_WRITEBACK, 22'd0, writeback_data};
  assign response_slot = {KIND_SNOOP_RESPONSE, 17'd0, response_data};
  assign ordered_slot = {KIND_ORDERED, 19'd0, tag, ordered_data[LINE_BITS-1:0]};
  assign other_slot = {KIND_OTHER, 19'd0, tag, other_data[LINE_BITS-1:0]};

  // SLOT ASSIGNMENT
  // Headers take slots in the order grant, writeback, snoop response, read, so a writeback is
  // always ahead of a read or response in the same flit.
  logic [SLOTS-1:0] grant_at;
  logic [SLOTS-1:0] writeback_at;
  logic [SLOTS-1:0] response_at;
  logic [SLOTS-1:0] read_at;

  assign grant_at = {3'b000, grant_go};
  assign writeback_at = writeback_go ? (grant_go ? 4'b0010 : 4'b0001) : 4'b0000;

  always_comb begin
    case ({grant_go, writeback_go})
      2'b00: response_at = {3'b000, response_go};
      2'b11: response_at = {1'b0, response_go, 2'b00};
      default: response_at = {2'b00, response_go, 1'b0};
    endcase
  end

  always_comb begin
    case ({grant_go, writeback_go, response_go})
      3'b000: read_at = {3'b000, read_go};
      3'b011, 3'b101, 3'b110: read_at = {1'b0, read_go, 2'b00};
      3'b111: read_at = {read_go, 3'b000};
      default: read_at = {2'b00, read_go, 1'b0};
    endcase
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      flit[HDR_BITS*s +: HDR_BITS] = ({HDR_BITS{grant_at[s]}} & grant_slot)
                                    | ({HDR_BITS{writeback_at[s]}} & writeback_slot)
                                    | ({HDR_BITS{response_at[s]}} & response_slot)
                                    | ({HDR_BITS{read_at[s] && ordered_go}} & ordered_slot)
                                    | ({HDR_BITS{read_at[s] && other_go}} & other_slot);
    end
  end

  // ALLOCATION NOTICE
  logic                      notice_valid_q;
  logic [TAG_BITS-1:0]       notice_tag_q;
  logic [REQUESTER_BITS-1:0] notice_requester_q;
  logic [1:0]                notice_class_q;
  logic [PARTIAL_BITS-1:0]   notice_partial_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      notice_valid_q <= 1'b0;
    end else begin
      notice_valid_q <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      notice_tag_q <= tag;
      if (ordered_go) begin
        notice_requester_q <= ordered_data[LINE_BITS +: REQUESTER_BITS];
        notice_class_q <= CLASS_ORDERED;
        notice_partial_q <= ordered_data[PARTIAL_BITS-1:0];
      end else begin
        notice_requester_q <= other_data[LINE_BITS +: REQUESTER_BITS];
        notice_class_q <= CLASS_OTHER;
        notice_partial_q <= other_data[PARTIAL_BITS-1:0];
      end
    end
  end

  assign notice_valid = notice_valid_q;
  assign notice_tag = notice_tag_q;
  assign notice_requester = notice_requester_q;
  assign notice_class = notice_class_q;
  assign notice_partial = notice_partial_q;

endmodule
