// Four-flit transmit FIFO whose head register drives the link, behind a flit input register.
module tru_tx_output_fifo
  import tru_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 flush,
  input  logic                 push,
  input  logic [FLIT_BITS-1:0] flit,
  output logic                 room,

  output logic                 lp_valid,
  output logic [FLIT_BITS-1:0] lp_data,
  input  logic                 pl_trdy
);

  localparam int STORE_DEPTH = OUTPUT_FIFO_DEPTH - 1;    // entries behind the head register

  // FLIT INPUT REGISTER
  // The packer's flit is registered before it enters the FIFO, so the packer's decision selects no
  // FIFO data. Room counts the registered flit as an entry.
  logic                 push_q;
  logic [FLIT_BITS-1:0] flit_q;
  logic                 input_clk;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  tru_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    flit_q <= flit;
  end

  // HEAD ADVANCE
  // pl_trdy arrives late and is used as it arrives, so it only enables registers. The head's data
  // select depends on the stored count alone.
  logic       head_valid_q;
  logic [1:0] stored_q;
  logic [2:0] total_q;                               // head, stored and input register
  logic       room_q;
  logic [2:0] total_next;
  logic [1:0] read_pointer_q;
  logic [1:0] write_pointer_q;
  logic       head_free;
  logic       head_from_store;
  logic       head_load;
  logic       store_write;
  logic       store_read;

  assign head_free = !head_valid_q || pl_trdy;
  assign head_from_store = stored_q != '0;
  assign head_load = head_free && (head_from_store || push_q);
  assign store_read = head_free && head_from_store;
  assign store_write = push_q && !(head_free && !head_from_store);
  assign total_next = total_q + 3'(push) - 3'(head_valid_q && pl_trdy);

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      head_valid_q <= 1'b0;
      stored_q <= '0;
      total_q <= '0;
      room_q <= 1'b0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
    end else begin
      if (head_free) begin
        head_valid_q <= head_from_store || push_q;
      end
      stored_q <= stored_q + 2'(store_write) - 2'(store_read);
      total_q <= total_next;
      room_q <= total_next < 3'(OUTPUT_FIFO_DEPTH);
      if (store_read) begin
        read_pointer_q <= read_pointer_q == 2'(STORE_DEPTH - 1) ? '0 : read_pointer_q + 1'b1;
      end
      if (store_write) begin
        write_pointer_q <= write_pointer_q == 2'(STORE_DEPTH - 1) ? '0 : write_pointer_q + 1'b1;
      end
    end
  end

  assign room = room_q;

  // STORED FLITS
  logic [FLIT_BITS-1:0] store_data [STORE_DEPTH];

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store

    logic                 gated_clk;
    logic [FLIT_BITS-1:0] data_q;

    tru_clock_gate u_gate (
      .clk        (clk),
      .enable     (store_write && write_pointer_q == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= flit_q;
    end

    assign store_data[i] = data_q;

  end

  // HEAD REGISTER
  logic                 head_clk;
  logic [FLIT_BITS-1:0] head_q;

  tru_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_from_store ? store_data[read_pointer_q] : flit_q;
  end

  assign lp_valid = head_valid_q;
  assign lp_data = head_q;

endmodule
