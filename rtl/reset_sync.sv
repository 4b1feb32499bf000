module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_sampled;

  // both edges are taken through the two flops, so the pin may be asynchronous
  sync_cell u_sync (
    .clk     (clk),
    .data_in (!reset_n),
    .data_out(reset_sampled)
  );

  assign reset = reset_sampled & !test_mode;

endmodule
