// Reset synchronizer: asynchronous assertion, deassertion after two clk edges.
module tru_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  tru_sync u_sync (
    .clk  (clk),
    .rst_n(rst_in_n),
    .d    (1'b1),
    .q    (synced_n)
  );

  // Scan controls the reset directly, so the synchronizer flops can stay out of the chains.
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
