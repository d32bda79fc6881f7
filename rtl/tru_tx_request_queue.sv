// Request queues of the three classes in one register file, with their head buffers.
module tru_tx_request_queue
  import tru_pkg::*;
#(
  localparam int READ_BITS = REQUESTER_BITS + LINE_BITS,
  localparam int WRITEBACK_BITS = WB_ID_BITS + LINE_BITS
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   header_valid,
  input  logic [HDR_BITS-1:0]    header,
  output logic                   error_fab_req,

  input  logic                   cam_free_valid,
  input  logic [WB_ID_BITS-1:0]  cam_free_id,
  output logic                   cam_alloc_valid,
  output logic [LINE_BITS-1:0]   cam_alloc_line,
  input  logic [WB_ENTRIES-1:0]  cam_unsent,
  output logic [ORDERED_COUNT_BITS-1:0] ordered_tail,
  output logic [OTHER_COUNT_BITS-1:0]   other_tail,
  output logic                   ordered_loaded,
  output logic                   other_loaded,
  output logic [LINE_BITS-1:0]   search_line,
  output logic                   search_ordered,
  input  logic [WB_ENTRIES-1:0]  search_match,

  input  logic                   pop_ordered,
  input  logic                   pop_other,
  input  logic                   pop_writeback,

  output logic                   ordered_valid,
  output logic                   ordered_busy,
  output logic [READ_BITS-1:0]   ordered_data,
  output logic                   other_valid,
  output logic                   other_busy,
  output logic [READ_BITS-1:0]   other_data,
  output logic                   writeback_valid,
  output logic [WRITEBACK_BITS-1:0] writeback_data
);

  localparam int ORDERED_BITS = $clog2(ORDERED_QUEUE_DEPTH);
  localparam int OTHER_BITS = $clog2(OTHER_QUEUE_DEPTH);
  localparam int WRITEBACK_PTR_BITS = $clog2(WRITEBACK_QUEUE_DEPTH);
  localparam logic [6:0] OTHER_BASE = 7'd32;
  localparam logic [6:0] WRITEBACK_BASE = 7'd96;

  // ACCEPTANCE
  logic [1:0]            header_class;
  logic                  accept_ordered;
  logic                  accept_other;
  logic                  accept_writeback;
  logic [ORDERED_BITS:0] ordered_held_q;            // accepted and not yet sent
  logic [OTHER_BITS:0]   other_held_q;
  logic                  pop_ordered_q;
  logic                  pop_other_q;
  logic                  error_q;

  assign header_class = header[HDR_CODE_LSB +: 2];
  assign accept_ordered = header_valid && header_class == CLASS_ORDERED && !ordered_held_q[ORDERED_BITS];
  assign accept_other = header_valid && header_class == CLASS_OTHER && !other_held_q[OTHER_BITS];
  assign accept_writeback = header_valid && header_class == CLASS_WRITEBACK && cam_free_valid;

  assign cam_alloc_valid = accept_writeback;
  assign cam_alloc_line = header[LINE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ordered_held_q <= '0;
      other_held_q <= '0;
      pop_ordered_q <= 1'b0;
      pop_other_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      ordered_held_q <= ordered_held_q + (ORDERED_BITS+1)'(accept_ordered) - (ORDERED_BITS+1)'(pop_ordered_q);
      other_held_q <= other_held_q + (OTHER_BITS+1)'(accept_other) - (OTHER_BITS+1)'(pop_other_q);
      pop_ordered_q <= pop_ordered;
      pop_other_q <= pop_other;
      error_q <= header_valid && !(accept_ordered || accept_other || accept_writeback);
    end
  end

  assign error_fab_req = error_q;

  // QUEUE WRITE
  // A writeback is stored with its table index in place of the requester.
  logic [ORDERED_BITS:0]         ordered_tail_q;   // with a wrap bit for the writeback table
  logic [OTHER_BITS:0]           other_tail_q;
  logic [WRITEBACK_PTR_BITS-1:0] writeback_tail_q;
  logic                          write_valid_q;
  logic [1:0]                    write_class_q;
  logic [6:0]                    write_address_q;
  logic [HDR_BITS-1:0]           write_data_q;
  logic [6:0]                    write_address;
  logic [HDR_BITS-1:0]           write_data;

  always_comb begin
    write_data = header;
    if (header_class == CLASS_ORDERED) begin
      write_address = 7'(ordered_tail_q[ORDERED_BITS-1:0]);
    end else if (header_class == CLASS_OTHER) begin
      write_address = OTHER_BASE + 7'(other_tail_q[OTHER_BITS-1:0]);
    end else begin
      write_address = WRITEBACK_BASE + 7'(writeback_tail_q);
      write_data[HDR_ID_LSB +: WB_ID_BITS] = cam_free_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ordered_tail_q <= '0;
      other_tail_q <= '0;
      writeback_tail_q <= '0;
      write_valid_q <= 1'b0;
      write_class_q <= '0;
    end else begin
      if (accept_ordered) begin
        ordered_tail_q <= ordered_tail_q + 1'b1;
      end
      if (accept_other) begin
        other_tail_q <= other_tail_q + 1'b1;
      end
      if (accept_writeback) begin
        writeback_tail_q <= writeback_tail_q + 1'b1;
      end
      write_valid_q <= accept_ordered || accept_other || accept_writeback;
      write_class_q <= header_class;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  assign ordered_tail = ordered_tail_q;
  assign other_tail = other_tail_q;

  // STORED COUNTS
  // A word counts as stored from the cycle after its write, so it is never read in the cycle it is written.
  logic [ORDERED_BITS:0]       ordered_stored_q;
  logic [OTHER_BITS:0]         other_stored_q;
  logic [WRITEBACK_PTR_BITS:0] writeback_stored_q;
  logic [2:0]                  stored;
  logic [2:0]                  written;
  logic [2:0]                  read_select;

  assign written[0] = write_valid_q && write_class_q == CLASS_ORDERED;
  assign written[1] = write_valid_q && write_class_q == CLASS_OTHER;
  assign written[2] = write_valid_q && write_class_q == CLASS_WRITEBACK;

  assign stored[0] = ordered_stored_q != '0;
  assign stored[1] = other_stored_q != '0;
  assign stored[2] = writeback_stored_q != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ordered_stored_q <= '0;
      other_stored_q <= '0;
      writeback_stored_q <= '0;
    end else begin
      ordered_stored_q <= ordered_stored_q + (ORDERED_BITS+1)'(written[0]) - (ORDERED_BITS+1)'(read_select[0]);
      other_stored_q <= other_stored_q + (OTHER_BITS+1)'(written[1]) - (OTHER_BITS+1)'(read_select[1]);
      writeback_stored_q <= writeback_stored_q + (WRITEBACK_PTR_BITS+1)'(written[2]) - (WRITEBACK_PTR_BITS+1)'(read_select[2]);
    end
  end

  // READ ARBITRATION
  // A class is read only while its head buffer has room for this read and the two in flight.
  logic [3:0]                    filled [3];
  logic [2:0]                    issued;
  logic [2:0]                    loaded;
  logic [2:0]                    room;
  logic [2:0]                    eligible;
  logic [1:0]                    turn_q;
  logic                          read_valid_q;
  logic [2:0]                    read_class_q;
  logic                          loaded_valid_q;
  logic [2:0]                    loaded_class_q;
  logic [ORDERED_BITS-1:0]       ordered_head_q;
  logic [OTHER_BITS-1:0]         other_head_q;
  logic [WRITEBACK_PTR_BITS-1:0] writeback_head_q;
  logic                          read_enable;
  logic [6:0]                    read_address;
  logic [HDR_BITS-1:0]           read_data;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      issued[c] = read_valid_q && read_class_q[c];
      loaded[c] = loaded_valid_q && loaded_class_q[c];
      case ({issued[c], loaded[c]})
        2'b00: room[c] = !filled[c][3];
        2'b11: room[c] = !filled[c][1];
        default: room[c] = !filled[c][2];
      endcase
      eligible[c] = stored[c] && room[c];
    end
  end

  always_comb begin
    read_select = '0;
    case (turn_q)
      2'd0: begin
        if (eligible[0]) read_select[0] = 1'b1;
        else if (eligible[1]) read_select[1] = 1'b1;
        else if (eligible[2]) read_select[2] = 1'b1;
      end
      2'd1: begin
        if (eligible[1]) read_select[1] = 1'b1;
        else if (eligible[2]) read_select[2] = 1'b1;
        else if (eligible[0]) read_select[0] = 1'b1;
      end
      default: begin
        if (eligible[2]) read_select[2] = 1'b1;
        else if (eligible[0]) read_select[0] = 1'b1;
        else if (eligible[1]) read_select[1] = 1'b1;
      end
    endcase
  end

  assign read_enable = |read_select;

  always_comb begin
    if (read_select[0]) begin
      read_address = 7'(ordered_head_q);
    end else if (read_select[1]) begin
      read_address = OTHER_BASE + 7'(other_head_q);
    end else begin
      read_address = WRITEBACK_BASE + 7'(writeback_head_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn_q <= '0;
      read_valid_q <= 1'b0;
      read_class_q <= '0;
      loaded_valid_q <= 1'b0;
      loaded_class_q <= '0;
      ordered_head_q <= '0;
      other_head_q <= '0;
      writeback_head_q <= '0;
    end else begin
      if (read_select[0]) begin
        turn_q <= 2'd1;
        ordered_head_q <= ordered_head_q + 1'b1;
      end
      if (read_select[1]) begin
        turn_q <= 2'd2;
        other_head_q <= other_head_q + 1'b1;
      end
      if (read_select[2]) begin
        turn_q <= 2'd0;
        writeback_head_q <= writeback_head_q + 1'b1;
      end
      read_valid_q <= read_enable;
      read_class_q <= read_select;
      loaded_valid_q <= read_valid_q;
      loaded_class_q <= read_class_q;
    end
  end

  // REGISTER FILE
  tru_rf_128x64 u_queue (
    .clk          (clk),
    .write_enable (write_valid_q),
    .write_address(write_address_q),
    .write_data   (write_data_q),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // READ REGISTER
  // The word is registered at the macro before the search, as the macro's output arrives late.
  logic [READ_BITS-1:0] loaded_q;

  always_ff @(posedge clk) begin
    loaded_q <= {read_data[HDR_ID_LSB +: REQUESTER_BITS], read_data[LINE_BITS-1:0]};
  end

  // HEAD BUFFERS
  // The registered word is searched in the writeback table as it enters its buffer, and
  // the table counts the words loaded into each buffer.
  logic [WRITEBACK_BITS-1:0] writeback_fields;

  assign search_line = loaded_q[LINE_BITS-1:0];
  assign search_ordered = loaded[0];
  assign ordered_loaded = loaded[0];
  assign other_loaded = loaded[1];
  assign writeback_fields = loaded_q[WRITEBACK_BITS-1:0];

  tru_tx_head_buffer #(
    .DATA_BITS(READ_BITS),
    .TRACK    (1'b1)
  ) u_ordered (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (loaded[0]),
    .push_data        (loaded_q),
    .push_match       (search_match),
    .pop              (pop_ordered),
    .unsent           (cam_unsent),
    .filled           (filled[0]),
    .head_valid       (ordered_valid),
    .head_data        (ordered_data),
    .head_busy        (ordered_busy)
  );

  tru_tx_head_buffer #(
    .DATA_BITS(READ_BITS),
    .TRACK    (1'b1)
  ) u_other (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (loaded[1]),
    .push_data        (loaded_q),
    .push_match       (search_match),
    .pop              (pop_other),
    .unsent           (cam_unsent),
    .filled           (filled[1]),
    .head_valid       (other_valid),
    .head_data        (other_data),
    .head_busy        (other_busy)
  );

  tru_tx_head_buffer #(
    .DATA_BITS(WRITEBACK_BITS),
    .TRACK    (1'b0)
  ) u_writeback (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (loaded[2]),
    .push_data        (writeback_fields),
    .push_match       ('0),
    .pop              (pop_writeback),
    .unsent           ('0),
    .filled           (filled[2]),
    .head_valid       (writeback_valid),
    .head_data        (writeback_data),
    .head_busy        ()
  );

endmodule
