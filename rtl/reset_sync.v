// Reset synchronizer: asserts at once, releases on the second clock edge.
`default_nettype none

module reset_sync (
  input  wire clk,
  input  wire reset_n,
  input  wire test_mode,
  output wire sync_reset_n
);

  wire released;

  sync_cell u_sync (
    .clk     (clk),
    .clear_n (reset_n),
    .d       (1'b1),
    .q       (released)
  );

  // scan bypass
  assign sync_reset_n = test_mode ? reset_n : released;

endmodule

`default_nettype wire
