// ============================================================================
// sync_2ff.sv : two-flop synchronizer for one bit
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
