// Fabric credit counter of fab_out or fab_rdata, holding up to 31 credits.
module tru_fab_credit #(
  parameter int COST = 1               // credits taken by one transfer
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic credit,                 // credit pin
  input  logic take,
  output logic available,
  output logic error_overflow
);

  localparam int COUNT_BITS = 5;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  logic grant;
  logic overflow;
  logic [COUNT_BITS-1:0] count;

  assign available = count >= COUNT_BITS'(COST);
  assign overflow = grant && !take && count == COUNT_MAX;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      grant <= 1'b0;
      count <= '0;
      error_overflow <= 1'b0;
    end else begin
      grant <= credit;
      error_overflow <= overflow;
      if (!overflow)
        count <= count + COUNT_BITS'(grant) - (take ? COUNT_BITS'(COST) : '0);
    end
  end

endmodule
