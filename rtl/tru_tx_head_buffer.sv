// Headers read ahead of a queue's head, each with the writebacks it waits for.
module tru_tx_head_buffer
  import tru_pkg::*;
#(
  parameter int DATA_BITS = 60,                      // line address in [33:0]
  parameter bit TRACK = 1'b1,                        // keep writeback matches
  localparam int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  push,
  input  logic [DATA_BITS-1:0]  push_data,
  input  logic [WB_ENTRIES-1:0] push_match,
  input  logic                  pop,

  input  logic [WB_ENTRIES-1:0] unsent,

  output logic [DEPTH-1:0]      filled,              // thermometer
  output logic                  head_valid,
  output logic [DATA_BITS-1:0]  head_data,
  output logic                  head_busy
);

  logic [DEPTH-1:0]     valid_q;
  logic [DATA_BITS-1:0] data_q [DEPTH];

  logic [DEPTH:0]       valid_above;
  logic [DEPTH-1:0]     take_next;
  logic [DEPTH-1:0]     take_push;
  logic [DATA_BITS-1:0] data_above [DEPTH];

  // ENTRY MOVES
  // Entries shift toward the head on a pop, and a push lands in the first entry left empty.
  assign valid_above = {1'b0, valid_q};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      take_next[i] = pop && valid_above[i+1];
      if (pop) begin
        take_push[i] = push && valid_q[i] && !valid_above[i+1];
      end else if (i == 0) begin
        take_push[i] = push && !valid_q[i];
      end else begin
        take_push[i] = push && !valid_q[i] && valid_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else if (pop && !push) begin
      valid_q <= {1'b0, valid_q[DEPTH-1:1]};
    end else if (push && !pop) begin
      valid_q <= {valid_q[DEPTH-2:0], 1'b1};
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      data_above[i] = data_q[i+1];
    end
    data_above[DEPTH-1] = push_data;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (take_next[i]) begin
        data_q[i] <= data_above[i];
      end else if (take_push[i]) begin
        data_q[i] <= push_data;
      end
    end
  end

  assign filled = valid_q;
  assign head_valid = valid_q[0];
  assign head_data = data_q[0];

  // WRITEBACK MATCHES
  if (TRACK) begin : g_track

    logic [WB_ENTRIES-1:0] match_q [DEPTH];
    logic                  head_busy_q;
    logic [WB_ENTRIES-1:0] match_aged [DEPTH];
    logic [1:0]            busy_aged;                // head and the entry behind it
    logic [WB_ENTRIES-1:0] match_above [DEPTH];

    // A header takes the older unsent writebacks of its line as it is pushed, and each
    // match ends when its writeback is sent.
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        match_aged[i] = match_q[i] & unsent;
      end
    end

    assign busy_aged[0] = |match_aged[0];
    assign busy_aged[1] = |match_aged[1];

    always_comb begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        match_above[i] = match_aged[i+1];
      end
      match_above[DEPTH-1] = push_match;
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (take_next[i]) begin
          match_q[i] <= match_above[i];
        end else if (take_push[i]) begin
          match_q[i] <= push_match;
        end else begin
          match_q[i] <= match_aged[i];
        end
      end
    end

    // The head's busy flag is registered so that the packer starts from flops.
    always_ff @(posedge clk) begin
      if (take_next[0]) begin
        head_busy_q <= busy_aged[1];
      end else if (take_push[0]) begin
        head_busy_q <= |push_match;
      end else begin
        head_busy_q <= busy_aged[0];
      end
    end

    assign head_busy = head_busy_q;

  end else begin : g_untracked

    assign head_busy = 1'b0;

  end

endmodule
