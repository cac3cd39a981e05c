// ============================================================================
// channel_clock_switch.sv : glitch-free channel clock switch
// ============================================================================

module channel_clock_switch (
  input  logic mem_hi_clk,
  input  logic mem_lo_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rate_lo,
  output logic ch_clk,
  output logic rate_ack
);

  logic rate_lo_hi;
  logic rate_lo_lo;
  logic hi_enable;
  logic lo_enable;
  logic hi_enable_lo;
  logic lo_enable_hi;
  logic hi_gated_clk;
  logic lo_gated_clk;
  logic switched_clk;

  // ------------------------------------------------------------------
  // Select, per source domain
  // ------------------------------------------------------------------

  sync_2ff u_hi_select (
    .clk (mem_hi_clk),
    .d   (rate_lo),
    .q   (rate_lo_hi)
  );

  sync_2ff u_lo_select (
    .clk (mem_lo_clk),
    .d   (rate_lo),
    .q   (rate_lo_lo)
  );

  // ------------------------------------------------------------------
  // Cross-coupled enables
  // ------------------------------------------------------------------

  sync_2ff u_hi_peer (
    .clk (mem_hi_clk),
    .d   (lo_enable),
    .q   (lo_enable_hi)
  );

  sync_2ff u_lo_peer (
    .clk (mem_lo_clk),
    .d   (hi_enable),
    .q   (hi_enable_lo)
  );

  // The enables have no reset. A reset that forced one source on would act as
  // a select reversal in the middle of a switch and could overlap the two
  // clocks, and the channel clock must keep running while the partition is
  // reset. From any start the enables settle within a few cycles of a steady
  // rate_lo.
  always_ff @(posedge mem_hi_clk) begin
    hi_enable <= !rate_lo_hi && !lo_enable_hi;
  end

  always_ff @(posedge mem_lo_clk) begin
    lo_enable <= rate_lo_lo && !hi_enable_lo;
  end

  // ------------------------------------------------------------------
  // Gates, merge and scan mux
  // ------------------------------------------------------------------

  // The gates' test enables are tied low: forcing both sources on at once
  // would merge two clocks on ch_clk.
  clock_gate u_hi_gate (
    .clk         (mem_hi_clk),
    .enable      (hi_enable),
    .test_enable (1'b0),
    .gated_clk   (hi_gated_clk)
  );

  clock_gate u_lo_gate (
    .clk         (mem_lo_clk),
    .enable      (lo_enable),
    .test_enable (1'b0),
    .gated_clk   (lo_gated_clk)
  );

  assign switched_clk = hi_gated_clk | lo_gated_clk;

  clock_test_mux u_scan_mux (
    .clk       (switched_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ch_clk)
  );

  // ------------------------------------------------------------------
  // Rate acknowledge
  // ------------------------------------------------------------------

  always_ff @(posedge ch_clk) begin
    rate_ack <= lo_enable;
  end

endmodule
