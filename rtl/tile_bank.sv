// ============================================================================
// tile_bank.sv : 256-bit register with its own clock gate
// ============================================================================

module tile_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [255:0] d,
  output logic [255:0] q
);

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
