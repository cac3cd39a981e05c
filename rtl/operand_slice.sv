// ============================================================================
// operand_slice.sv : one lane's 8 bits of one group of the code operand
// ============================================================================
//
// The scorer's code operand register holds the 256-bit code of the cluster in
// flight as four 64-bit groups and shifts one group per cycle into the
// multipliers. Each slice holds one multiplier lane's 8 bits of one group and
// its own copy of the two load selects, so that no select net spans the code
// register: a single pair of selects fanned out over 256 bits along the south
// edge missed setup by 358 ps at global route (run top-grt-i). The selects are
// registered on the ungated clock from the token pipeline's stage 0 terms,
// which stage 1 repeats on the next edge, so they add no latency.

module operand_slice (
  input  logic       clk,          // core clock, for the load selects
  input  logic       gated_clk,    // the operand register's gated clock
  input  logic       rst_n,
  input  logic       load_new,     // stage 0 holds a new layer's first cluster
  input  logic       load_active,  // stage 0 holds another cluster of the layer
  input  logic [7:0] code,         // these bits of the code register
  input  logic [7:0] active,       // these bits of the active code register
  input  logic [7:0] shift_in,     // the same lane's bits of the next group
  output logic [7:0] q
);

  logic select_new;
  logic select_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_new    <= 1'b0;
      select_active <= 1'b0;
    end else begin
      select_new    <= load_new;
      select_active <= load_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (select_new) begin
      q <= code;
    end else if (select_active) begin
      q <= active;
    end else begin
      q <= shift_in;
    end
  end

endmodule
