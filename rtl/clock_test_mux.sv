// ============================================================================
// clock_test_mux.sv : static scan clock mux for a clock root
// ============================================================================

module clock_test_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in every mode, so this mux never switches under a
  // running clock.
  assign clk_out = test_mode ? scan_clk : clk;

endmodule
