// Lowest set bit of a request vector, as a binary tree of two-way picks.
module tru_tx_find_first #(
  parameter int WIDTH = 32,                          // a power of two
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  if (WIDTH == 2) begin : g_leaf

    assign found = request[0] | request[1];
    assign index = ~request[0];

  end else begin : g_node

    logic                   lower_found;
    logic                   upper_found;
    logic [INDEX_WIDTH-2:0] lower_index;
    logic [INDEX_WIDTH-2:0] upper_index;

    tru_tx_find_first #(
      .WIDTH(WIDTH / 2)
    ) u_lower (
      .request(request[WIDTH/2-1:0]),
      .found  (lower_found),
      .index  (lower_index)
    );

    tru_tx_find_first #(
      .WIDTH(WIDTH / 2)
    ) u_upper (
      .request(request[WIDTH-1:WIDTH/2]),
      .found  (upper_found),
      .index  (upper_index)
    );

    assign found = lower_found | upper_found;
    assign index = lower_found ? {1'b0, lower_index} : {1'b1, upper_index};

  end

endmodule
