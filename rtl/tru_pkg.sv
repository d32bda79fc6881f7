// Shared sizes, header fields and encodings of the tag reorder unit.
package tru_pkg;

  // SIZING
  localparam int TAGS_PER_BANK = 64;             // 48 to 64 accepted
  localparam int BANKS = 4;
  localparam int INDEX_BITS = 6;
  localparam int TAG_BITS = 8;                   // {bank[1:0], index[5:0]}
  localparam int TAG_COUNT = BANKS * TAGS_PER_BANK;

  localparam int LINE_BITS = 34;                 // physical address [39:6]
  localparam int PARTIAL_BITS = 12;              // line address [11:0]
  localparam int REQUESTER_BITS = 26;
  localparam int SNOOP_ID_BITS = 8;
  localparam int WB_ID_BITS = 5;
  localparam int WB_ENTRIES = 32;

  localparam int HDR_BITS = 64;
  localparam int FLIT_BITS = 256;
  localparam int SLOTS = 4;

  // QUEUE SIZES
  localparam int ORDERED_QUEUE_DEPTH = 32;       // regfile words 0 to 31
  localparam int OTHER_QUEUE_DEPTH = 64;         // regfile words 32 to 95
  localparam int WRITEBACK_QUEUE_DEPTH = 32;     // regfile words 96 to 127
  localparam int SNOOP_RESPONSE_DEPTH = 64;
  localparam int ORDER_QUEUE_DEPTH = 64;
  localparam int SNOOP_QUEUE_DEPTH = 16;
  localparam int OUTPUT_FIFO_DEPTH = 4;

  // HEADER COUNTS
  // Queue positions with a wrap bit, which tell a full queue from an empty one
  localparam int ORDERED_COUNT_BITS = 6;
  localparam int OTHER_COUNT_BITS = 7;
  localparam int RESPONSE_COUNT_BITS = 7;

  // FABRIC REQUEST CLASSES
  localparam logic [1:0] CLASS_ORDERED = 2'd0;
  localparam logic [1:0] CLASS_OTHER = 2'd1;
  localparam logic [1:0] CLASS_WRITEBACK = 2'd2;
  localparam logic [1:0] CLASS_RESERVED = 2'd3;

  // REMOTE CREDIT CLASSES (pl_crd_class)
  localparam logic [1:0] CREDIT_ORDERED = 2'd0;
  localparam logic [1:0] CREDIT_OTHER = 2'd1;
  localparam logic [1:0] CREDIT_WRITEBACK = 2'd2;
  localparam logic [1:0] CREDIT_SNOOP_RESPONSE = 2'd3;

  // LINK SLOT KINDS
  localparam logic [2:0] KIND_EMPTY = 3'd0;
  localparam logic [2:0] KIND_ORDERED = 3'd1;
  localparam logic [2:0] KIND_OTHER = 3'd2;
  localparam logic [2:0] KIND_WRITEBACK = 3'd3;
  localparam logic [2:0] KIND_SNOOP_RESPONSE = 3'd4;
  localparam logic [2:0] KIND_CREDIT = 3'd5;
  localparam logic [2:0] KIND_SNOOP = 3'd6;

  // FABRIC HEADER FIELDS
  localparam int HDR_CODE_LSB = 62;              // [63:62] class or response code
  localparam int HDR_ID_LSB = 36;                // [61:36] requester or snoop id
  localparam int HDR_LINE_LSB = 0;               // [33:0] line address

  // LINK SLOT FIELDS
  localparam int SLOT_KIND_LSB = 61;             // [63:61] kind
  localparam int SLOT_FIELD_LSB = 34;            // [60:34] kind-specific field
  localparam int SLOT_FIELD_BITS = 27;

  // LINK STATES (lp_state_req, pl_state_sts)
  localparam logic [3:0] LINK_RESET = 4'h0;
  localparam logic [3:0] LINK_ACTIVE = 4'h1;

  // PIPELINE DEPTHS
  localparam int RELEASE_READ_LATENCY = 2;       // scheduler pick to SRAM read
  localparam int BEAT_WRITE_LATENCY = 4;         // pin register to SRAM write

endpackage
