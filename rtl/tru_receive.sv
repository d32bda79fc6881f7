// Receive path from the link pins through the south band to the banks.
module tru_receive
  import tru_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,
  input  logic link_active,
  input  logic snoop_link_active,      // copy of link_active at the snoop queue

  // LINK RECEIVE PINS
  input  logic pl_valid,
  input  logic [FLIT_BITS-1:0] pl_data,
  input  logic pl_beat,
  input  logic [TAG_BITS-1:0] pl_tag,
  input  logic pl_half,
  input  logic pl_crd_valid,
  input  logic [1:0] pl_crd_class,
  input  logic [2:0] pl_crd_count,
  input  logic pl_wbc_valid,
  input  logic [WB_ID_BITS-1:0] pl_wbc_id,

  // SIDEBAND TO PARTITION T
  output logic credit_valid,
  output logic [1:0] credit_class,
  output logic [2:0] credit_count,
  output logic completion_valid,
  output logic [WB_ID_BITS-1:0] completion_id,

  // BEATS TO THE BANKS
  output logic [BANKS-1:0] beat_valid,
  output logic [INDEX_BITS-1:0] beat_index,
  output logic beat_half,
  output logic [FLIT_BITS-1:0] beat_data,

  // ACCEPTED BEAT IN THE PIN REGISTER
  output logic pin_beat_valid,
  output logic [TAG_BITS-INDEX_BITS-1:0] pin_beat_bank,
  output logic pin_beat_half,

  // HEADER FLIT IN THE FIRST BAND REGISTER
  output logic [SLOTS-1:0] snoop_valid,
  output logic [FLIT_BITS-1:0] header_data,

  // EVENTS
  output logic error_bad_header,
  output logic drop_link_down
);

  localparam int BANK_BITS = TAG_BITS - INDEX_BITS;
  localparam int KIND_BITS = HDR_BITS - SLOT_KIND_LSB;

  // PIN REGISTERS
  logic pin_valid;
  logic pin_beat;
  logic [TAG_BITS-1:0] pin_tag;
  logic pin_half;
  logic [FLIT_BITS-1:0] pin_data;
  logic pin_crd_valid;
  logic [1:0] pin_crd_class;
  logic [2:0] pin_crd_count;
  logic pin_wbc_valid;
  logic [WB_ID_BITS-1:0] pin_wbc_id;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_crd_valid <= 1'b0;
      pin_wbc_valid <= 1'b0;
    end else begin
      pin_valid <= pl_valid;
      pin_crd_valid <= pl_crd_valid;
      pin_wbc_valid <= pl_wbc_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    pin_beat <= pl_beat;
    pin_tag <= pl_tag;
    pin_half <= pl_half;
    pin_data <= pl_data;
    pin_crd_class <= pl_crd_class;
    pin_crd_count <= pl_crd_count;
    pin_wbc_id <= pl_wbc_id;
  end

  // SIDEBAND
  assign credit_valid = pin_crd_valid && link_active;
  assign credit_class = pin_crd_class;
  assign credit_count = pin_crd_count;
  assign completion_valid = pin_wbc_valid && link_active;
  assign completion_id = pin_wbc_id;

  // ACCEPTED FLIT
  logic flit_accepted;

  assign flit_accepted = pin_valid && link_active;
  assign pin_beat_valid = flit_accepted && pin_beat;
  assign pin_beat_bank = pin_tag[INDEX_BITS +: BANK_BITS];
  assign pin_beat_half = pin_half;

  // FIRST BAND REGISTER
  logic band1_beat;
  logic band1_header;
  logic [TAG_BITS-1:0] band1_tag;
  logic band1_half;
  logic [FLIT_BITS-1:0] band1_data;
  logic band1_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      band1_beat <= 1'b0;
      band1_header <= 1'b0;
    end else begin
      band1_beat <= flit_accepted && pin_beat;
      band1_header <= flit_accepted && !pin_beat;
    end
  end

  always_ff @(posedge clk_core) begin
    band1_tag <= pin_tag;
    band1_half <= pin_half;
  end

  tru_clock_gate u_band1_gate (
    .clk        (clk_core),
    .enable     (flit_accepted),
    .test_enable(scan_en),
    .gated_clk  (band1_clk)
  );

  always_ff @(posedge band1_clk) begin
    band1_data <= pin_data;
  end

  // SECOND BAND REGISTER
  logic [BANKS-1:0] band2_valid;
  logic [INDEX_BITS-1:0] band2_index;
  logic band2_half;
  logic [FLIT_BITS-1:0] band2_data;
  logic band2_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      band2_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        band2_valid[b] <= band1_beat && band1_tag[INDEX_BITS +: BANK_BITS] == BANK_BITS'(b);
    end
  end

  always_ff @(posedge clk_core) begin
    band2_index <= band1_tag[INDEX_BITS-1:0];
    band2_half <= band1_half;
  end

  tru_clock_gate u_band2_gate (
    .clk        (clk_core),
    .enable     (band1_beat),
    .test_enable(scan_en),
    .gated_clk  (band2_clk)
  );

  always_ff @(posedge band2_clk) begin
    band2_data <= band1_data;
  end

  assign beat_valid = band2_valid;
  assign beat_index = band2_index;
  assign beat_half = band2_half;
  assign beat_data = band2_data;

  // HEADER SLOTS
  logic [SLOTS-1:0] bad_slot;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      bad_slot[j] = band1_header && band1_data[j*HDR_BITS + SLOT_KIND_LSB +: KIND_BITS] != KIND_SNOOP
                 && band1_data[j*HDR_BITS + SLOT_KIND_LSB +: KIND_BITS] != KIND_EMPTY;
    end
  end

  // SNOOP SLOTS
  // The slot kinds are decoded from the pin register and registered beside
  // band1_data, so the snoop queue's entry enables start at a register of
  // their own instead of at header bits that cross both bands to the queue.
  logic [SLOTS-1:0] band1_snoop;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      band1_snoop <= '0;
    end else begin
      for (int j = 0; j < SLOTS; j++)
        band1_snoop[j] <= pin_valid && snoop_link_active && !pin_beat
                       && pin_data[j*HDR_BITS + SLOT_KIND_LSB +: KIND_BITS] == KIND_SNOOP;
    end
  end

  assign snoop_valid = band1_snoop;

  assign header_data = band1_data;

  // EVENTS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      error_bad_header <= 1'b0;
      drop_link_down <= 1'b0;
    end else begin
      error_bad_header <= |bad_slot;
      drop_link_down <= pin_valid && !link_active;
    end
  end

endmodule
