// ============================================================================
// switch_tb.sv : set-point switches under traffic, channel clock pulses
// ============================================================================

`timescale 1ns / 1ps

module switch_tb;

  localparam real MIN_PULSE = 0.5;

  // The top bench runs the traffic and checks every tile; this bench adds the
  // pulse check on each partition's channel clock pin, which needs a look
  // inside the design.
  cfe_top_tb bench ();

  real last_edge [8];
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  int  edges [8];

  // Each watched signal is reported once at time 0, before any clock has
  // moved, and a netlist's first evaluation can look like an edge there, so
  // the check starts after time 0.
  task automatic clock_edge(input int channel, input logic level);
    real width;
    if ($realtime == 0.0)
      return;
    width = $realtime - last_edge[channel];
    if (edges[channel] > 0) begin
      if (level == 1'b0 && width < shortest_high)
        shortest_high = width;
      if (level == 1'b1 && width < shortest_low)
        shortest_low = width;
      if (width < MIN_PULSE - 0.001)
        bench.fail($sformatf("channel %0d: %s pulse of %.3f ns on ch_clk", channel,
                             level ? "low" : "high", width));
    end
    last_edge[channel] = $realtime;
    edges[channel]++;
  endtask

  initial
    for (int channel = 0; channel < 8; channel++) begin
      last_edge[channel] = 0.0;
      edges[channel] = 0;
    end

  always @(bench.dut.u_channel0.ch_clk) clock_edge(0, bench.dut.u_channel0.ch_clk);
  always @(bench.dut.u_channel1.ch_clk) clock_edge(1, bench.dut.u_channel1.ch_clk);
  always @(bench.dut.u_channel2.ch_clk) clock_edge(2, bench.dut.u_channel2.ch_clk);
  always @(bench.dut.u_channel3.ch_clk) clock_edge(3, bench.dut.u_channel3.ch_clk);
  always @(bench.dut.u_channel4.ch_clk) clock_edge(4, bench.dut.u_channel4.ch_clk);
  always @(bench.dut.u_channel5.ch_clk) clock_edge(5, bench.dut.u_channel5.ch_clk);
  always @(bench.dut.u_channel6.ch_clk) clock_edge(6, bench.dut.u_channel6.ch_clk);
  always @(bench.dut.u_channel7.ch_clk) clock_edge(7, bench.dut.u_channel7.ch_clk);

  initial begin
    wait (bench.checks_done);
    $display("shortest ch_clk pulses: high %.3f ns, low %.3f ns", shortest_high, shortest_low);
  end

endmodule
