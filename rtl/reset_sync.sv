module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst
);

  // both edges of the raw reset are sampled, so assertion is synchronous too
  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~raw_rst_n),
    .q   (rst)
  );

endmodule
