module reset_sync (
  input  wire clk,
  input  wire test_mode,
  input  wire raw_rst_n,
  output wire rst_n
);

  wire synced_rst_n;

  sync_cell u_sync (
    .clk (clk),
    .d   (raw_rst_n),
    .q   (synced_rst_n)
  );

  // scan bypass: the pad drives the reset directly
  assign rst_n = test_mode ? raw_rst_n : synced_rst_n;

endmodule
