// Snoop response queue in its own register file, with its head buffer.
module tru_tx_response_queue
  import tru_pkg::*;
#(
  localparam int RESPONSE_BITS = 2 + SNOOP_ID_BITS + LINE_BITS
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  header_valid,
  input  logic [HDR_BITS-1:0]   header,
  output logic                  error_fab_srsp,

  input  logic [WB_ENTRIES-1:0] cam_unsent,
  output logic [RESPONSE_COUNT_BITS-1:0] tail,
  output logic                  loaded,
  output logic [LINE_BITS-1:0]  search_line,
  input  logic [WB_ENTRIES-1:0] search_match,

  input  logic                  pop,
  output logic                  head_valid,
  output logic                  head_busy,
  output logic [RESPONSE_BITS-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(SNOOP_RESPONSE_DEPTH);

  // ACCEPTANCE
  logic                  accept;
  logic [POINTER_BITS:0] held_q;                    // accepted and not yet sent
  logic                  pop_q;
  logic                  error_q;

  assign accept = header_valid && !held_q[POINTER_BITS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_q <= '0;
      pop_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      held_q <= held_q + (POINTER_BITS+1)'(accept) - (POINTER_BITS+1)'(pop_q);
      pop_q <= pop;
      error_q <= header_valid && !accept;
    end
  end

  assign error_fab_srsp = error_q;

  // QUEUE WRITE
  logic [POINTER_BITS:0]   tail_q;                  // with a wrap bit for the writeback table
  logic                    write_valid_q;
  logic [POINTER_BITS-1:0] write_address_q;
  logic [HDR_BITS-1:0]     write_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_q <= '0;
      write_valid_q <= 1'b0;
    end else begin
      if (accept) begin
        tail_q <= tail_q + 1'b1;
      end
      write_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= tail_q[POINTER_BITS-1:0];
    write_data_q <= header;
  end

  assign tail = tail_q;

  // READ
  // The queue is read only while its head buffer has room for this read and the two in flight.
  // A word counts as stored from the cycle after its write, so it is never read in the cycle it is written.
  logic [POINTER_BITS:0]   stored_q;
  logic [POINTER_BITS-1:0] head_q;
  logic [3:0]              filled;
  logic                    read_valid_q;
  logic                    loaded_valid_q;
  logic                    room;
  logic                    read_enable;
  logic [HDR_BITS-1:0]     read_data;

  always_comb begin
    case ({read_valid_q, loaded_valid_q})
      2'b00: room = !filled[3];
      2'b11: room = !filled[1];
      default: room = !filled[2];
    endcase
  end

  assign read_enable = stored_q != '0 && room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored_q <= '0;
      head_q <= '0;
      read_valid_q <= 1'b0;
      loaded_valid_q <= 1'b0;
    end else begin
      stored_q <= stored_q + (POINTER_BITS+1)'(write_valid_q) - (POINTER_BITS+1)'(read_enable);
      if (read_enable) begin
        head_q <= head_q + 1'b1;
      end
      read_valid_q <= read_enable;
      loaded_valid_q <= read_valid_q;
    end
  end

  // REGISTER FILE
  tru_rf_64x64 u_queue (
    .clk          (clk),
    .write_enable (write_valid_q),
    .write_address(write_address_q),
    .write_data   (write_data_q),
    .read_enable  (read_enable),
    .read_address (head_q),
    .read_data    (read_data)
  );

  // READ REGISTER
  // The word is registered at the macro before the search, as the macro's output arrives late.
  logic [RESPONSE_BITS-1:0] loaded_q;

  always_ff @(posedge clk) begin
    loaded_q <= {read_data[HDR_CODE_LSB +: 2], read_data[HDR_ID_LSB +: SNOOP_ID_BITS], read_data[LINE_BITS-1:0]};
  end

  // HEAD BUFFER
  assign search_line = loaded_q[LINE_BITS-1:0];
  assign loaded = loaded_valid_q;

  tru_tx_head_buffer #(
    .DATA_BITS(RESPONSE_BITS),
    .TRACK    (1'b1)
  ) u_head (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (loaded_valid_q),
    .push_data        (loaded_q),
    .push_match       (search_match),
    .pop              (pop),
    .unsent           (cam_unsent),
    .filled           (filled),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_busy        (head_busy)
  );

endmodule
