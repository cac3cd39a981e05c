// ============================================================================
// fetch_channel_four_state_tb.sv : unknown partition outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module fetch_channel_four_state_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD = 1.0;
  localparam real CH_PERIOD   = 1.0;

  // core_rst_n arrives already synchronized, so it is driven from core_clk
  // for the cycles of its minimum length. mem_rst_n is asynchronous.
  localparam int  CORE_RESET_CYCLES = 16;
  localparam real MEM_RESET_START   = 0.25;
  localparam real MEM_RESET_NS      = 16.0;
  localparam int  IDLE_CYCLES       = 400;
  localparam int  TAIL_CYCLES       = 200;
  localparam int  ACCEPT_TIMEOUT    = 100;
  localparam int  REPORT_LIMIT      = 10;

  localparam logic [31:0] STRIPE_ADDRESS = 32'h0012_3000;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         ch_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         mem_rst_n = 1'b1;

  logic         axi_arvalid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rready;
  logic [1:0]   scan_out;

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [31:0]  desc_addr = '0;
  logic         wr_valid;
  logic         wr_slot;
  logic [6:0]   wr_row;
  logic [255:0] wr_data;
  logic         stat_ch_ready;
  logic         stat_resp_err;
  logic         stat_last_err;

  fetch_channel dut (
    .core_clk      (core_clk),
    .ch_clk        (ch_clk),
    .core_rst_n    (core_rst_n),
    .mem_rst_n     (mem_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rdata     (128'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_addr     (desc_addr),
    .desc_flush    (1'b0),
    .wr_valid      (wr_valid),
    .wr_ready      (1'b0),
    .wr_slot       (wr_slot),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .slot_open     (2'b00),
    .slot_gen      (2'b00),
    .stat_ch_ready (stat_ch_ready),
    .stat_resp_err (stat_resp_err),
    .stat_last_err (stat_last_err)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.13;
    forever #(CH_PERIOD / 2.0) ch_clk = ~ch_clk;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // +omit_reset=core or mem leaves that reset released from power-up.
  string omit_reset = "none";
  logic  core_checked = 1'b0;
  logic  mem_checked = 1'b0;

  initial begin
    void'($value$plusargs("omit_reset=%s", omit_reset));
    @(posedge core_clk);
    #0.1;
    core_rst_n = (omit_reset == "core");
    repeat (CORE_RESET_CYCLES)
      @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    #(MEM_RESET_START);
    mem_rst_n = (omit_reset == "mem");
    #(MEM_RESET_NS);
    mem_rst_n = 1'b1;
    mem_checked = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Unknown check
  // --------------------------------------------------------------------------

  int failures = 0;
  int samples = 0;

  task automatic check(input string name, input logic value, input logic armed);
    if (armed && value !== 1'b0 && value !== 1'b1) begin
      failures++;
      if (failures <= REPORT_LIMIT)
        $display("four-state fetch_channel: %.3f ns %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      samples++;
    end
    check("desc_ready", desc_ready, core_checked);
    check("wr_valid", wr_valid, core_checked);
    check("stat_ch_ready", stat_ch_ready, core_checked);
    check("stat_resp_err", stat_resp_err, core_checked);
    check("stat_last_err", stat_last_err, core_checked);
    check("axi_arvalid", axi_arvalid, mem_checked);
    check("axi_rready", axi_rready, mem_checked);
    check("scan_out[0]", scan_out[0], 1'b1);
    check("scan_out[1]", scan_out[1], 1'b1);
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // One descriptor follows the idle cycles, so the walker and tracker leave
  // their reset state and issue address beats while the outputs are watched.
  int bursts = 0;

  always @(posedge ch_clk) begin
    if (axi_arvalid === 1'b1) begin
      bursts++;
    end
  end

  initial begin
    int waited;
    $display("four-state fetch_channel: resets core %0d cycles, mem %.0f ns, omitted %s",
             CORE_RESET_CYCLES, MEM_RESET_NS, omit_reset);
    wait (core_checked && mem_checked);

    repeat (IDLE_CYCLES)
      @(posedge core_clk);

    #0.1;
    desc_valid = 1'b1;
    desc_addr  = STRIPE_ADDRESS;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (desc_ready !== 1'b1 && waited < ACCEPT_TIMEOUT);
    #0.1;
    desc_valid = 1'b0;
    if (waited >= ACCEPT_TIMEOUT) begin
      failures++;
      $display("four-state fetch_channel: descriptor not accepted in %0d cycles", ACCEPT_TIMEOUT);
    end

    repeat (TAIL_CYCLES)
      @(posedge core_clk);

    if (bursts == 0) begin
      failures++;
      $display("four-state fetch_channel: no address beat after the descriptor");
    end
    if (failures == 0)
      $display("four-state fetch_channel: PASS, %0d samples, %0d address beats, no unknown control output",
               samples, bursts);
    else
      $display("four-state fetch_channel: FAIL, %0d unknown or wrong values in %0d samples", failures,
               samples);
    $finish;
  end

endmodule
