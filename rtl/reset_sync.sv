// ============================================================================
// reset_sync.sv : reset synchronizer, active low, with test override
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_sync_n;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_sync_n)
  );

  // Scan needs every register's reset inactive and controllable, so test_mode
  // releases the synchronized reset.
  assign rst_out_n = rst_sync_n | test_mode;

endmodule
