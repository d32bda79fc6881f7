// Registered 2:1 stage of the release mux tree.
module tru_release_stage
  import tru_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,

  input  logic near_valid,
  input  logic [FLIT_BITS-1:0] near_data,
  input  logic near_half,
  input  logic [REQUESTER_BITS-1:0] near_requester,

  input  logic far_valid,
  input  logic [FLIT_BITS-1:0] far_data,
  input  logic far_half,
  input  logic [REQUESTER_BITS-1:0] far_requester,

  output logic out_valid,
  output logic [FLIT_BITS-1:0] out_data,
  output logic out_half,
  output logic [REQUESTER_BITS-1:0] out_requester
);

  logic load;
  logic data_clk;

  assign load = near_valid || far_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= load;
  end

  tru_clock_gate u_data_gate (
    .clk        (clk_core),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // At most one side carries a beat in a cycle, because picks are two cycles apart.
  always_ff @(posedge data_clk) begin
    out_data <= ({FLIT_BITS{far_valid}} & far_data) | ({FLIT_BITS{near_valid}} & near_data);
    out_half <= (far_valid && far_half) || (near_valid && near_half);
    out_requester <= ({REQUESTER_BITS{far_valid}} & far_requester)
                   | ({REQUESTER_BITS{near_valid}} & near_requester);
  end

endmodule
