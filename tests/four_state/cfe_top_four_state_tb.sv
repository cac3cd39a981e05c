// ============================================================================
// cfe_top_four_state_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module cfe_top_four_state_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD = 1.0;
  localparam real HI_PERIOD   = 1.0;
  localparam real LO_PERIOD   = 2.0;
  localparam real APB_PERIOD  = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // Resets are asserted together after power-up, away from every clock edge,
  // and held for exactly their minimum lengths. core_rst_n asserted with
  // apb_rst_n must be held 50 ns, so that the APB bridge clears its request
  // before the core side leaves reset.
  localparam real RESET_START      = 0.25;
  localparam real CORE_RESET_NS    = 50.0;
  localparam real MEM_RESET_NS     = 16.0;
  localparam real APB_RESET_NS     = 80.0;
  localparam int  IDLE_CYCLES      = 400;
  localparam int  TAIL_CYCLES      = 100;
  localparam int  ACCESS_TIMEOUT   = 50;
  localparam int  REPORT_LIMIT     = 10;

  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h000;
  localparam logic [11:0] UNMAPPED_ADDRESS  = 12'hFFC;
  localparam logic [31:0] THRESHOLD_VALUE   = 32'h5A3C_0F96;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          core_clk = 1'b0;
  logic          mem_hi_clk = 1'b0;
  logic          mem_lo_clk = 1'b0;
  logic          apb_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          mem_rst_n = 1'b1;
  logic          apb_rst_n = 1'b1;

  logic [7:0]    axi_arvalid;
  logic [255:0]  axi_araddr;
  logic [63:0]   axi_arlen;
  logic [23:0]   axi_arsize;
  logic [15:0]   axi_arburst;
  logic [7:0]    axi_rready;
  logic [7:0]    rate_ack;
  logic          code_ready;
  logic [1023:0] tile_data;
  logic          tile_valid;
  logic          tile_first;
  logic [255:0]  pos_data;
  logic          pos_valid;
  logic          pos_last;
  logic [19:0]   scan_out;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  cfe_top dut (
    .core_clk    (core_clk),
    .mem_hi_clk  (mem_hi_clk),
    .mem_lo_clk  (mem_lo_clk),
    .apb_clk     (apb_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .mem_rst_n   (mem_rst_n),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out),
    .axi_arvalid (axi_arvalid),
    .axi_arready (8'hFF),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (8'h00),
    .axi_rready  (axi_rready),
    .axi_rdata   (1024'd0),
    .axi_rresp   (16'd0),
    .axi_rlast   (8'h00),
    .rate_lo     (8'h00),
    .rate_ack    (rate_ack),
    .code_data   (256'd0),
    .code_layer  (3'd0),
    .code_valid  (1'b0),
    .code_ready  (code_ready),
    .tile_data   (tile_data),
    .tile_valid  (tile_valid),
    .tile_first  (tile_first),
    .pos_data    (pos_data),
    .pos_valid   (pos_valid),
    .pos_last    (pos_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.13;
    forever #(HI_PERIOD / 2.0) mem_hi_clk = ~mem_hi_clk;
  end

  initial begin
    #0.37;
    forever #(LO_PERIOD / 2.0) mem_lo_clk = ~mem_lo_clk;
  end

  initial begin
    #2.71;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // +omit_reset=core, mem or apb leaves that reset released from power-up, so
  // its domain keeps unknown state and the check must fail.
  string omit_reset = "none";
  logic  core_checked = 1'b0;
  logic  mem_checked = 1'b0;
  logic  apb_checked = 1'b0;

  initial begin
    void'($value$plusargs("omit_reset=%s", omit_reset));
    #(RESET_START);
    core_rst_n = (omit_reset == "core");
    mem_rst_n  = (omit_reset == "mem");
    apb_rst_n  = (omit_reset == "apb");
  end

  initial begin
    #(RESET_START + CORE_RESET_NS);
    core_rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    #(RESET_START + MEM_RESET_NS);
    mem_rst_n = 1'b1;
    mem_checked = 1'b1;
  end

  initial begin
    #(RESET_START + APB_RESET_NS);
    apb_rst_n = 1'b1;
    apb_checked = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Unknown check
  // --------------------------------------------------------------------------

  // Each output is checked from the end of the reset of its own domain.
  // scan_out is constant in functional use, so it is checked from the start.
  int failures = 0;
  int samples = 0;

  task automatic check(input string name, input logic [31:0] value, input int width,
                       input logic armed);
    if (armed) begin
      for (int bit_index = 0; bit_index < width; bit_index++) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          failures++;
          if (failures <= REPORT_LIMIT)
            $display("four-state cfe_top: %.3f ns %s[%0d] is %b", $realtime, name, bit_index,
                     value[bit_index]);
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      samples++;
    end
    check("code_ready", 32'(code_ready), 1, core_checked);
    check("tile_valid", 32'(tile_valid), 1, core_checked);
    check("tile_first", 32'(tile_first), 1, core_checked);
    check("pos_valid", 32'(pos_valid), 1, core_checked);
    check("pos_last", 32'(pos_last), 1, core_checked);
    check("axi_arvalid", 32'(axi_arvalid), 8, mem_checked);
    check("axi_rready", 32'(axi_rready), 8, mem_checked);
    check("rate_ack", 32'(rate_ack), 8, mem_checked);
    check("apb_pready", 32'(apb_pready), 1, apb_checked);
    check("apb_pslverr", 32'(apb_pslverr), 1, apb_checked);
    check("scan_out", 32'(scan_out), 20, 1'b1);
  end

  // --------------------------------------------------------------------------
  // APB access
  // --------------------------------------------------------------------------

  int accesses_done = 0;

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, input logic expect_error,
                            input logic check_data, input logic [31:0] expected);
    int waited;
    @(posedge apb_clk);
    #1.0;
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < ACCESS_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("four-state cfe_top: APB access to 0x%03h did not complete in %0d cycles", address,
               ACCESS_TIMEOUT);
    end else begin
      accesses_done++;
      if (apb_pslverr !== expect_error) begin
        failures++;
        $display("four-state cfe_top: APB access to 0x%03h gave pslverr %b", address, apb_pslverr);
      end
      if (check_data && apb_prdata !== expected) begin
        failures++;
        $display("four-state cfe_top: APB read of 0x%03h gave 0x%08h, expected 0x%08h", address,
                 apb_prdata, expected);
      end
    end
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    $display("four-state cfe_top: resets core %.0f ns, mem %.0f ns, apb %.0f ns, omitted %s",
             CORE_RESET_NS, MEM_RESET_NS, APB_RESET_NS, omit_reset);
    wait (apb_checked);

    repeat (IDLE_CYCLES)
      @(posedge core_clk);

    apb_access(1'b1, THRESHOLD_ADDRESS, THRESHOLD_VALUE, 1'b0, 1'b0, '0);
    apb_access(1'b0, THRESHOLD_ADDRESS, '0, 1'b0, 1'b1, THRESHOLD_VALUE);
    apb_access(1'b0, UNMAPPED_ADDRESS, '0, 1'b1, 1'b0, '0);

    repeat (TAIL_CYCLES)
      @(posedge core_clk);

    if (accesses_done != 3)
      failures++;
    if (failures == 0)
      $display("four-state cfe_top: PASS, %0d samples, %0d APB accesses, no unknown control output",
               samples, accesses_done);
    else
      $display("four-state cfe_top: FAIL, %0d unknown or wrong values in %0d samples", failures,
               samples);
    $finish;
  end

endmodule
