// ============================================================================
// cfe_top_tb.sv : self-checking testbench of the cluster fetch engine
// ============================================================================

`timescale 1ns / 1ps

module cfe_top_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int TRACKER_ENTRIES = 128;

  localparam real HI_PERIOD  = 0.9997;
  localparam real LO_PERIOD  = 1.9989;
  localparam real APB_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real HI_PHASE   = 0.13;
  localparam real LO_PHASE   = 0.37;
  localparam real APB_PHASE  = 2.71;
  localparam real RELEASE_LEAD = 0.1;
  localparam real NEXT_TEST_RESET = 20.0;

  localparam int PROGRAM_DEPTH = 4096;
  localparam int EXPECT_DEPTH  = 4096;
  localparam int CODE_DEPTH    = 1024;
  localparam int QUEUE_DEPTH   = 512;
  localparam int STRIPE_LOG    = 2048;

  localparam logic [31:0] TABLE_INDEX  = 32'h100;
  localparam logic [31:0] TABLE_CTRL   = 32'h104;
  localparam logic [31:0] TABLE_DATA   = 32'h120;
  localparam logic [31:0] STATUS       = 32'h200;
  localparam logic [31:0] DROPPED      = 32'h204;
  localparam logic [31:0] TILES        = 32'h208;
  localparam logic [31:0] LAYERS_SENT  = 32'h20C;
  localparam logic [31:0] SELECTED     = 32'h210;
  localparam logic [31:0] ERRORS       = 32'h220;

  // command codes of the case files
  localparam int OP_END            = 0;
  localparam int OP_APB_WRITE      = 1;
  localparam int OP_APB_READ       = 2;
  localparam int OP_TABLE_ROW      = 3;
  localparam int OP_CODE           = 4;
  localparam int OP_WAIT_EVENTS    = 5;
  localparam int OP_WAIT           = 6;
  localparam int OP_MEMORY         = 7;
  localparam int OP_RATE           = 8;
  localparam int OP_CHECK_COUNTS   = 9;
  localparam int OP_CHECK_ERRORS   = 10;
  localparam int OP_RESET          = 11;
  localparam int OP_APB_READ_ANY   = 12;
  localparam int OP_RESET_STEP_APB = 13;
  localparam int OP_CODE_GAPS      = 14;
  localparam int OP_TEST_MODE      = 15;
  localparam int OP_INTERVAL_START = 16;
  localparam int OP_CHECK_INTERVAL = 17;
  localparam int OP_NEXT_TEST      = 18;
  localparam int OP_CODE_PACE      = 19;

  localparam int EXPECT_END     = 0;
  localparam int EXPECT_TILE    = 1;
  localparam int EXPECT_MARKER  = 2;
  localparam int EXPECT_SEGMENT = 3;

  localparam int ANCHOR_NOW       = 0;
  localparam int ANCHOR_CODE      = 1;
  localparam int ANCHOR_BEAT      = 2;
  localparam int ANCHOR_ROW       = 3;
  localparam int ANCHOR_APB_WRITE = 4;
  localparam int ANCHOR_ADDRESS   = 5;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          core_clk = 1'b0;
  logic          mem_hi_clk = 1'b0;
  logic          mem_lo_clk = 1'b0;
  logic          apb_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          mem_rst_n = 1'b0;
  logic          apb_rst_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [19:0]   scan_in = '0;
  logic [19:0]   scan_out;

  logic [7:0]    axi_arvalid;
  logic [7:0]    axi_arready;
  logic [255:0]  axi_araddr;
  logic [63:0]   axi_arlen;
  logic [23:0]   axi_arsize;
  logic [15:0]   axi_arburst;
  logic [7:0]    axi_rvalid;
  logic [7:0]    axi_rready;
  logic [1023:0] axi_rdata;
  logic [15:0]   axi_rresp;
  logic [7:0]    axi_rlast;
  logic [7:0]    rate_lo;
  logic [7:0]    rate_ack;

  logic [255:0]  code_data = '0;
  logic [2:0]    code_layer = '0;
  logic          code_valid = 1'b0;
  logic          code_ready;
  logic [1023:0] tile_data;
  logic          tile_valid;
  logic          tile_first;
  logic [255:0]  pos_data;
  logic          pos_valid;
  logic          pos_last;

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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .rate_lo     (rate_lo),
    .rate_ack    (rate_ack),
    .code_data   (code_data),
    .code_layer  (code_layer),
    .code_valid  (code_valid),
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
  // Run state
  // --------------------------------------------------------------------------

  string  test_name = "workload";
  string  test_names [$];
  int     test_index = 0;
  int     expect_base = 0;
  int     test_expect_start [8];
  int     test_first_marker [8];
  int     interval_base = 0;
  int     seed = 1;
  int     scan_runs = 0;
  real    core_period = 1.0;
  int     failures = 0;
  longint core_cycle = 0;
  longint progress_cycle = 0;

  logic         drop_window = 1'b0;
  logic         run_started = 1'b0;
  logic         checks_done = 1'b0;
  logic [31:0]  post_reset_stripe = '0;
  logic         post_reset_stripe_known = 1'b0;

  logic [383:0] program_memory [0:PROGRAM_DEPTH-1];
  logic [383:0] expect_memory [0:EXPECT_DEPTH-1];

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %0t ns %s", $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Memory contents, the same functions as the reference model
  // --------------------------------------------------------------------------

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB352D;
    v = v ^ (v >> 15);
    v = v * 32'h846CA68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic logic [127:0] beat_data(input int channel, input logic [31:0] address);
    logic [127:0] data;
    logic [31:0]  spread;
    spread = 32'(channel) * 32'h9E3779B9;
    for (int word = 0; word < 4; word++)
      data[32*word +: 32] = mix32(address + 32'(4 * word) + spread);
    return data;
  endfunction

  function automatic logic [1:0] beat_response(input int channel, input logic [31:0] address,
                                               input int period);
    logic [31:0] hashed;
    if (period == 0)
      return 2'd0;
    hashed = mix32(address ^ 32'h5BD1E995 ^ (32'(channel) << 24));
    if (hashed % 32'(period) == 0)
      return 2'd2 + {1'b0, hashed[16]};
    if (hashed % 32'(period) == 1)
      return 2'd1;
    return 2'd0;
  endfunction

  function automatic logic [3:0] burst_last_pattern(input int channel, input logic [31:0] address,
                                                    input int period);
    logic [31:0] hashed;
    logic [3:0]  pattern;
    if (period == 0)
      return 4'b1000;
    hashed = mix32(address ^ 32'h27D4EB2F ^ (32'(channel) << 24));
    if (hashed % 32'(period) != 0)
      return 4'b1000;
    pattern = hashed[11:8];
    if (pattern == 4'b1000)
      pattern = 4'b0000;
    return pattern;
  endfunction

  function automatic logic [1023:0] tile_row(input logic [31:0] stripe, input int row);
    logic [1023:0] data;
    logic [31:0]   address;
    int            channel;
    for (int pair = 0; pair < 4; pair++) begin
      channel = 2 * pair + (row >= 128 ? 1 : 0);
      address = stripe + 32'(32 * (row % 128));
      data[256*pair +: 128]       = beat_data(channel, address);
      data[256*pair + 128 +: 128] = beat_data(channel, address + 32'd16);
    end
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // In test mode the functional clocks stop low and scan_clk drives every
  // root, so the bench's own processes follow the same substitution.
  logic functional_clocks = 1'b1;
  logic scan_running = 1'b0;
  wire  core_tick = test_mode ? scan_clk : core_clk;
  wire  hi_tick = test_mode ? scan_clk : mem_hi_clk;
  wire  lo_tick = test_mode ? 1'b0 : mem_lo_clk;
  wire  apb_tick = test_mode ? scan_clk : apb_clk;

  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = functional_clocks ? ~core_clk : 1'b0;
    end
  end

  initial begin
    #(HI_PHASE);
    forever begin
      mem_hi_clk = functional_clocks ? ~mem_hi_clk : 1'b0;
      #(HI_PERIOD / 2.0);
    end
  end

  initial begin
    #(LO_PHASE);
    forever begin
      mem_lo_clk = functional_clocks ? ~mem_lo_clk : 1'b0;
      #(LO_PERIOD / 2.0);
    end
  end

  initial begin
    #(APB_PHASE);
    forever begin
      apb_clk = functional_clocks ? ~apb_clk : 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = scan_running ? ~scan_clk : 1'b0;
    end
  end

  // Releases land just before a falling edge, so that the bench's drivers put
  // an access on the ports in the first cycle after the reset ends.
  function automatic real next_release(input real earliest, input real phase, input real period);
    real edges;
    edges = $ceil((earliest + RELEASE_LEAD - phase) / period);
    return phase + edges * period - RELEASE_LEAD;
  endfunction

  // --------------------------------------------------------------------------
  // Reset observation
  // --------------------------------------------------------------------------

  localparam int DRAIN_MARGIN = 6;

  real  core_reset_start = 0.0;
  real  mem_reset_start = 0.0;
  int   mem_resets = 0;
  logic any_reset_seen = 1'b0;
  int   stripe_starts [8];
  int   tiles_since_reset = 0;
  int   bound_started = 0;
  int   bound_drained = 0;
  logic bound_valid = 1'b0;
  int   bounds_checked = 0;

  always @(negedge core_rst_n) begin
    core_reset_start = $realtime;
    bound_valid = 1'b0;
  end

  function automatic int bound_started_now();
    int most;
    most = 0;
    for (int ch = 0; ch < 8; ch++)
      if (stripe_starts[ch] > most)
        most = stripe_starts[ch];
    return most;
  endfunction

  // Every cluster that a channel had started to fetch and that had not begun
  // to drain must be dropped; tiles starting within a few cycles of the reset
  // count as drains already started.
  always @(negedge mem_rst_n) begin
    mem_reset_start = $realtime;
    mem_resets++;
    if (run_started) begin
      bound_started = bound_started_now();
      $display("memory reset at %.3f ns: %0d clusters started to fetch, %0d tiles started since the last reset",
               $realtime, bound_started, tiles_since_reset);
      bound_drained = tiles_since_reset;
      bound_valid = core_rst_n;
    end
  end

  // --------------------------------------------------------------------------
  // Memory controllers, one per channel
  // --------------------------------------------------------------------------

  int     memory_latency_min = 1;
  int     memory_latency_max = 8;
  int     memory_arready_gap = 0;
  int     memory_rvalid_gap = 0;
  int     memory_resp_period = 0;
  int     memory_last_period = 0;
  int     memory_switching = 0;
  int     memory_switch_min = 400;
  int     memory_switch_max = 900;
  int     switches_required = 0;
  logic [7:0] rate_target = '0;
  logic [7:0] switch_idle;
  int     switch_count [8];
  int     stop_with_rready_low [8];
  int     beat_count [8];
  int     ar_count [8];
  int     stripes_done [8];
  real    stripe_done_time [8][STRIPE_LOG];
  real    stripe_done_period [8][STRIPE_LOG];
  logic   probe_armed [8];
  real    probe_start = 0.0;
  real    probe_worst = 0.0;
  int     probes = 0;

  for (genvar ch = 0; ch < 8; ch++) begin : g_memory
    logic         arready_q = 1'b0;
    logic         rvalid_q = 1'b0;
    logic [127:0] rdata_q = '0;
    logic [1:0]   rresp_q = '0;
    logic         rlast_q = 1'b0;
    logic         rate_q = 1'b0;

    assign axi_arready[ch]              = arready_q;
    assign axi_rvalid[ch]               = rvalid_q;
    assign axi_rdata[128*ch +: 128]     = rdata_q;
    assign axi_rresp[2*ch +: 2]         = rresp_q;
    assign axi_rlast[ch]                = rlast_q;
    assign rate_lo[ch]                  = rate_q;

    logic [31:0]  queue_address [0:QUEUE_DEPTH-1];
    longint       queue_ready [0:QUEUE_DEPTH-1];
    int           head = 0;
    int           tail = 0;
    int           queued = 0;
    int           beat = 0;
    longint       tick_count = 0;
    longint       last_ready = 0;
    logic         prev_arvalid = 1'b0;
    logic         prev_arready = 1'b0;
    logic         prev_rvalid = 1'b0;
    logic         prev_rready = 1'b0;
    logic [31:0]  prev_araddr = '0;
    logic [7:0]   prev_arlen = '0;
    logic [2:0]   prev_arsize = '0;
    logic [1:0]   prev_arburst = '0;
    logic [31:0]  expected_next = '0;
    logic         stripe_open = 1'b0;
    logic         stale_allowed = 1'b0;
    int           reset_ticks = 0;
    int           core_reset_ticks = 0;
    int           switch_state = 0;
    int           switch_wait = 0;
    int           switch_timer = 600;
    logic         switch_wanted = 1'b0;

    initial begin
      switch_idle[ch] = 1'b1;
      switch_count[ch] = 0;
      stripe_starts[ch] = 0;
      stop_with_rready_low[ch] = 0;
      beat_count[ch] = 0;
      ar_count[ch] = 0;
      stripes_done[ch] = 0;
      probe_armed[ch] = 1'b0;
    end

    always @(negedge hi_tick)
      if (!rate_q || test_mode)
        memory_tick();

    always @(negedge lo_tick)
      if (rate_q)
        memory_tick();

    task automatic memory_tick();
      real         period;
      real         edge_time;
      int          latency;
      logic [31:0] address;
      logic [31:0] beat_address;
      logic [3:0]  pattern;

      tick_count++;
      period = test_mode ? SCAN_PERIOD : (rate_q ? LO_PERIOD : HI_PERIOD);
      edge_time = $realtime - period / 2.0;

      // reset with the channel side
      if (!mem_rst_n) begin
        reset_ticks++;
        if (run_started && reset_ticks > 3 && axi_arvalid[ch])
          fail($sformatf("channel %0d: axi_arvalid during memory reset", ch));
        head = 0;
        tail = 0;
        queued = 0;
        beat = 0;
        stripe_open = 1'b0;
        stripe_starts[ch] = 0;
        arready_q = 1'b0;
        rvalid_q = 1'b0;
        rlast_q = 1'b0;
        prev_arvalid = 1'b0;
        prev_arready = 1'b0;
        prev_rvalid = 1'b0;
        prev_rready = 1'b0;
        probe_armed[ch] = 1'b0;
        return;
      end
      reset_ticks = 0;

      // address handshake at the edge just passed
      if (prev_arvalid && prev_arready) begin
        ar_count[ch]++;
        if (prev_arlen != 8'd3 || prev_arsize != 3'd4 || prev_arburst != 2'd1)
          fail($sformatf("channel %0d: AR len %0d size %0d burst %0d", ch, prev_arlen, prev_arsize,
                         prev_arburst));
        if (prev_araddr[5:0] != 6'd0)
          fail($sformatf("channel %0d: AR address %h not 64-byte aligned", ch, prev_araddr));
        // after a core reset the stripe in progress may go on for the few
        // addresses issued before the reset reached the channel
        if (stale_allowed && prev_araddr == expected_next) begin
          stripe_open = 1'b0;
        end else begin
          stale_allowed = 1'b0;
          if (stripe_open && prev_araddr != expected_next)
            fail($sformatf("channel %0d: AR address %h, expected %h within the stripe", ch,
                           prev_araddr, expected_next));
          if (!stripe_open && prev_araddr[11:0] != 12'd0)
            fail($sformatf("channel %0d: AR address %h starts a stripe off 4 KiB", ch, prev_araddr));
        end
        if (prev_araddr[11:0] == 12'd0 && !stale_allowed)
          stripe_starts[ch]++;
        stripe_open = prev_araddr[11:0] != 12'hFC0 && !stale_allowed;

        // the first stripe fetched after a memory reset is never dropped
        if (ch == 0 && drop_window && !post_reset_stripe_known) begin
          post_reset_stripe = prev_araddr & 32'hFFFFF000;
          post_reset_stripe_known = 1'b1;
        end
        expected_next = prev_araddr + 32'd64;
        if (queued == QUEUE_DEPTH)
          fail($sformatf("channel %0d: more than %0d bursts outstanding", ch, QUEUE_DEPTH));
        latency = memory_latency_min + int'($urandom_range(memory_latency_max - memory_latency_min));
        queue_address[tail] = prev_araddr;
        queue_ready[tail] = (tick_count + longint'(latency) - 1 > last_ready)
                            ? tick_count + longint'(latency) - 1 : last_ready;
        last_ready = queue_ready[tail];
        tail = (tail + 1) % QUEUE_DEPTH;
        queued++;
      end

      // data handshake at the edge just passed
      if (prev_rvalid && prev_rready) begin
        beat_count[ch]++;
        rvalid_q = 1'b0;
        beat++;
        if (beat == 4) begin
          if (queue_address[head][11:0] == 12'hFC0) begin
            if (stripes_done[ch] < STRIPE_LOG) begin
              stripe_done_time[ch][stripes_done[ch]] = edge_time;
              stripe_done_period[ch][stripes_done[ch]] = period;
            end
            stripes_done[ch]++;
          end
          beat = 0;
          head = (head + 1) % QUEUE_DEPTH;
          queued--;
        end
      end

      // address channel rules
      if (prev_arvalid && !prev_arready && (!axi_arvalid[ch] || axi_araddr[32*ch +: 32] != prev_araddr))
        fail($sformatf("channel %0d: AR withdrawn or changed before its handshake", ch));

      if (!core_rst_n) begin
        stale_allowed = stale_allowed | stripe_open;
        stripe_open = 1'b0;
        core_reset_ticks++;
        stripe_starts[ch] = 0;
        if (run_started && core_reset_ticks > 6 && !axi_rready[ch])
          fail($sformatf("channel %0d: axi_rready 0 during core reset", ch));
      end else begin
        core_reset_ticks = 0;
      end

      // first address of a probe
      if (probe_armed[ch] && axi_arvalid[ch]) begin
        probe_armed[ch] = 1'b0;
        if (ch == 0 || ch == 7)
          $display("probe %0d channel %0d: code to AR valid %.3f ns, channel period %.3f ns", probes, ch,
                   edge_time - probe_start, period);
        if (edge_time - probe_start > probe_worst)
          probe_worst = edge_time - probe_start;
        if (edge_time - probe_start > 17.0 * core_period + 6.0 * period + 0.001)
          fail($sformatf("channel %0d: code to AR valid %.3f ns, bound %.3f ns", ch,
                         edge_time - probe_start, 17.0 * core_period + 6.0 * period));
      end

      prev_arvalid = axi_arvalid[ch];
      prev_araddr = axi_araddr[32*ch +: 32];
      prev_arlen = axi_arlen[8*ch +: 8];
      prev_arsize = axi_arsize[3*ch +: 3];
      prev_arburst = axi_arburst[2*ch +: 2];
      prev_rready = axi_rready[ch];

      // set-point switch, run by the controller
      if (memory_switching != 0 && switch_state == 0) begin
        switch_timer--;
        if (switch_timer <= 0)
          switch_wanted = 1'b1;
      end
      case (switch_state)
        0: begin
          if (rate_target[ch] != rate_q) begin
            switch_state = 1;
            switch_idle[ch] = 1'b0;
          end else if (switch_wanted) begin
            // mode 2 waits a while for a beat held off by axi_rready
            switch_wait++;
            if (memory_switching == 1 || (rvalid_q && !axi_rready[ch]) || switch_wait > 300) begin
              if (rvalid_q && !axi_rready[ch])
                stop_with_rready_low[ch]++;
              rate_target[ch] = ~rate_q;
              switch_state = 1;
              switch_idle[ch] = 1'b0;
              switch_wanted = 1'b0;
              switch_wait = 0;
              switch_timer = memory_switch_min
                             + int'($urandom_range(memory_switch_max - memory_switch_min));
            end
          end
        end
        1: begin
          if (!rvalid_q) begin
            rate_q = rate_target[ch];
            switch_state = 2;
            switch_wait = 0;
          end
        end
        2: begin
          switch_wait++;
          if (rate_ack[ch] == rate_q) begin
            switch_state = 0;
            switch_wait = 0;
            switch_count[ch]++;
            switch_idle[ch] = 1'b1;
          end else if (switch_wait > 2000) begin
            fail($sformatf("channel %0d: rate_ack did not follow rate_lo", ch));
            switch_wait = 0;
          end
        end
        default: switch_state = 0;
      endcase

      // next cycle's inputs
      arready_q = switch_state == 0 && int'($urandom_range(99)) >= memory_arready_gap;
      if (!rvalid_q && switch_state == 0 && queued > 0 && queue_ready[head] <= tick_count
          && int'($urandom_range(99)) >= memory_rvalid_gap) begin
        address = queue_address[head];
        beat_address = address + 32'(16 * beat);
        pattern = burst_last_pattern(ch, address, memory_last_period);
        rvalid_q = 1'b1;
        rdata_q = beat_data(ch, beat_address);
        rresp_q = beat_response(ch, beat_address, memory_resp_period);
        rlast_q = pattern[beat];
      end
      prev_arready = arready_q;
      prev_rvalid = rvalid_q;
    endtask
  end

  // --------------------------------------------------------------------------
  // Code driver
  // --------------------------------------------------------------------------

  logic [255:0] code_queue_data [0:CODE_DEPTH-1];
  logic [2:0]   code_queue_layer [0:CODE_DEPTH-1];
  logic         code_queue_probe [0:CODE_DEPTH-1];
  int           code_queue_pace [0:CODE_DEPTH-1];
  int           code_pushed = 0;
  int           code_taken = 0;
  int           code_gap = 0;
  int           code_pace = 0;
  longint       code_handshake_cycle = 0;
  logic         code_ready_seen = 1'b0;
  int           core_reset_cycles = 0;
  real          code_handshake_time = 0.0;

  always @(negedge core_tick) begin
    int pace;

    core_cycle++;
    if (!core_rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;

    if (code_valid && code_ready_seen && core_rst_n) begin
      code_handshake_time = $realtime - core_period / 2.0;
      if (code_queue_probe[code_taken % CODE_DEPTH]) begin
        probe_start = code_handshake_time;
        probes++;
        for (int ch = 0; ch < 8; ch++)
          probe_armed[ch] = 1'b1;
      end
      code_taken++;
      code_handshake_cycle = core_cycle;
      progress_cycle = core_cycle;
    end
    if (run_started && core_reset_cycles > 3 && code_ready)
      fail("code_ready is 1 during core reset");
    if (scan_out != '0)
      fail("scan_out not 0 while scan_en is 0");
    code_ready_seen = code_ready;
    pace = code_queue_pace[code_taken % CODE_DEPTH] > 0 ? code_queue_pace[code_taken % CODE_DEPTH] : code_pace;

    if (!core_rst_n) begin
      code_valid = 1'b0;
      code_taken = code_pushed;
    end else if (code_taken < code_pushed && pace > 0) begin
      // paced: the next code is first offered at the edge pace cycles after
      // the last handshake, then held until taken
      code_valid = (code_valid && code_handshake_cycle != core_cycle)
                || core_cycle - code_handshake_cycle >= longint'(pace - 1);
      code_data = code_queue_data[code_taken % CODE_DEPTH];
      code_layer = code_queue_layer[code_taken % CODE_DEPTH];
    end else if (code_taken < code_pushed && (code_valid || int'($urandom_range(99)) >= code_gap)) begin
      code_valid = 1'b1;
      code_data = code_queue_data[code_taken % CODE_DEPTH];
      code_layer = code_queue_layer[code_taken % CODE_DEPTH];
    end else begin
      code_valid = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Tile and position checker
  // --------------------------------------------------------------------------

  int          expect_pointer = 0;
  logic        in_tile = 1'b0;
  logic        tile_unexpected = 1'b0;
  int          tile_row_index = 0;
  int          current_row = -1;
  logic [31:0] tile_address = '0;
  logic [31:0] tile_signature_expected = '0;
  logic [31:0] tile_signature = '0;
  int          tiles_seen = 0;
  int          tiles_in_order = 0;
  int          markers_seen = 0;
  int          segment_drops = 0;
  int          total_drops = 0;
  int          drops_by_code [0:CODE_DEPTH-1];
  int          window_drops = 0;
  logic        core_reset_handled = 1'b0;
  int          mem_resets_handled = 0;
  real         first_row_time = -1.0;
  real         last_row_time = -1.0;
  real         previous_drain_end = -1.0;
  int          rows_seen = 0;
  real         marker_time [0:CODE_DEPTH-1];
  int          marker_clusters [0:CODE_DEPTH-1];
  real         tile_latency_worst = 0.0;
  int          tile_latency_samples = 0;

  function automatic int expect_kind(input int index);
    return int'(expect_memory[index][383:376]);
  endfunction

  // A memory reset lets the engine drop the clusters it had broadcast and not
  // yet drained, so a run of expected tiles may be missing right after one.
  // A received tile is recognised by its position word and first row.
  function automatic logic tile_matches(input int index);
    logic [383:0] entry;
    entry = expect_memory[index];
    return pos_data == entry[255:0] && tile_data == tile_row(entry[351:320], 0);
  endfunction

  task automatic take_expected(input int kind);
    logic [383:0] entry;
    while (drop_window && expect_kind(expect_pointer) == EXPECT_TILE) begin
      entry = expect_memory[expect_pointer];
      if (kind == EXPECT_TILE && tile_matches(expect_pointer))
        break;
      if (post_reset_stripe_known && entry[351:320] == post_reset_stripe)
        break;
      drops_by_code[int'(entry[287:256]) % CODE_DEPTH]++;
      segment_drops++;
      total_drops++;
      window_drops++;
      expect_pointer++;
    end
    if (kind == EXPECT_TILE && drop_window && expect_kind(expect_pointer) == EXPECT_TILE
        && (window_drops > 0 || (post_reset_stripe_known
                                 && expect_memory[expect_pointer][351:320] == post_reset_stripe))) begin
      drop_window = 1'b0;
      check_drop_bound();
    end
  endtask

  task automatic check_drop_bound();
    if (bound_valid)
      bounds_checked++;
    if (bound_valid && window_drops < bound_started - bound_drained)
      fail($sformatf("memory reset: %0d clusters dropped, but %0d had started to fetch and %0d to drain",
                     window_drops, bound_started, bound_drained));
    bound_valid = 1'b0;
  endtask

  always @(negedge core_tick) begin
    logic [383:0]  entry;
    logic [1023:0] expected_row;
    logic [255:0]  expected_positions;
    int            code_index;
    real           edge_time;
    real           last_beat;
    real           last_period;

    edge_time = $realtime - core_period / 2.0;

    // core reset ends the segment
    if (!run_started) begin
      in_tile = 1'b0;
    end else if (!core_rst_n) begin
      if (!core_reset_handled) begin
        core_reset_handled = 1'b1;
        any_reset_seen = 1'b1;
        in_tile = 1'b0;
        current_row = -1;
        drop_window = 1'b0;
        while (expect_kind(expect_pointer) != EXPECT_SEGMENT && expect_kind(expect_pointer) != EXPECT_END)
          expect_pointer++;
        if (expect_kind(expect_pointer) == EXPECT_SEGMENT)
          expect_pointer++;
        segment_drops = 0;
        tiles_since_reset = 0;
        previous_drain_end = -1.0;
      end
      if (core_reset_cycles > 3 && (tile_valid || pos_valid))
        fail("tile or position valid during core reset");
    end else begin
      core_reset_handled = 1'b0;

      // memory reset opens the drop window
      if (mem_resets_handled != mem_resets) begin
        mem_resets_handled = mem_resets;
        tiles_since_reset = 0;
        any_reset_seen = 1'b1;
        drop_window = 1'b1;
        window_drops = 0;
        post_reset_stripe_known = 1'b0;
      end
      if (tile_valid) begin
        if (tile_first) begin
          if (in_tile)
            fail($sformatf("tile_first at row %0d of a tile", tile_row_index + 1));
          take_expected(EXPECT_TILE);
          entry = expect_memory[expect_pointer];
          tile_unexpected = int'(entry[383:376]) != EXPECT_TILE;
          if (tile_unexpected && int'(entry[383:376]) == EXPECT_MARKER) begin
            fail($sformatf("tile with position word %h where the layer-end marker of layer %0d (%0d tiles) is expected",
                           pos_data[63:0], entry[375:352], entry[351:320]));
          end else if (tile_unexpected) begin
            fail($sformatf("tile started where expected entry %0d is of kind %0d", expect_pointer,
                           entry[383:376]));
          end else begin
            tile_address = entry[351:320];
            tile_signature_expected = entry[319:288];
            expected_positions = entry[255:0];
            if (!pos_valid || pos_last || pos_data != expected_positions)
              fail($sformatf("tile %0d (address %h): position word %h valid %b last %b, expected %h",
                             expect_pointer, tile_address, pos_data, pos_valid, pos_last,
                             expected_positions));
            expect_pointer++;
          end
          if (drop_window && edge_time < mem_reset_start + DRAIN_MARGIN * core_period)
            bound_drained++;
          else
            tiles_since_reset++;
          in_tile = 1'b1;
          tile_row_index = 0;
          tile_signature = '0;
          progress_cycle = core_cycle;

          // last beat to tile_first, only while no reset has changed the order
          if (!any_reset_seen && !test_mode) begin
            last_beat = -1.0;
            last_period = HI_PERIOD;
            for (int ch = 0; ch < 8; ch++) begin
              if (stripes_done[ch] > tiles_in_order && tiles_in_order < STRIPE_LOG
                  && stripe_done_time[ch][tiles_in_order] > last_beat) begin
                last_beat = stripe_done_time[ch][tiles_in_order];
                last_period = stripe_done_period[ch][tiles_in_order];
              end
            end
            if (last_beat > 0.0 && previous_drain_end < last_beat) begin
              tile_latency_samples++;
              if (edge_time - last_beat > tile_latency_worst)
                tile_latency_worst = edge_time - last_beat;
              if (edge_time - last_beat > 17.0 * core_period + 2.0 * last_period + 0.001)
                fail($sformatf("tile %0d: last beat to tile_first %.3f ns, bound %.3f ns",
                               tiles_in_order, edge_time - last_beat,
                               17.0 * core_period + 2.0 * last_period));
            end
          end
        end else begin
          if (!in_tile)
            fail("tile_valid without tile_first");
          else
            tile_row_index++;
          if (pos_valid)
            fail($sformatf("pos_valid at row %0d of a tile", tile_row_index));
        end

        if (in_tile) begin
          current_row = tile_row_index;
          expected_row = tile_row(tile_address, tile_row_index);
          if (!tile_unexpected && tile_data != expected_row)
            fail($sformatf("tile at %h row %0d: data differs, word 0 %h expected %h, word 31 %h expected %h",
                           tile_address, tile_row_index, tile_data[31:0], expected_row[31:0],
                           tile_data[1023:992], expected_row[1023:992]));
          for (int word = 0; word < 32; word++)
            tile_signature = {tile_signature[30:0], tile_signature[31]} ^ tile_data[32*word +: 32];
          if (!test_mode) begin
            if (first_row_time < 0.0)
              first_row_time = edge_time;
            last_row_time = edge_time;
            rows_seen++;
          end
          if (tile_row_index == 255) begin
            in_tile = 1'b0;
            current_row = -1;
            tiles_seen++;
            tiles_in_order++;
            previous_drain_end = edge_time;
            if (!tile_unexpected && tile_signature != tile_signature_expected)
              fail($sformatf("tile at %h: signature %h, model %h", tile_address, tile_signature,
                             tile_signature_expected));
          end
        end
      end else begin
        if (in_tile) begin
          fail($sformatf("tile at %h cut short after row %0d", tile_address, tile_row_index));
          in_tile = 1'b0;
        end
        current_row = -1;
        if (tile_first)
          fail("tile_first without tile_valid");
        if (pos_valid) begin
          if (!pos_last) begin
            fail("pos_valid without tile_first or pos_last");
          end else begin
            take_expected(EXPECT_MARKER);

            // missing tiles are reported one by one, and the marker is then
            // checked against its own entry
            while (expect_kind(expect_pointer) == EXPECT_TILE) begin
              entry = expect_memory[expect_pointer];
              fail($sformatf("tile at %h (layer %0d) missing: layer-end marker %h came first",
                             entry[351:320], entry[375:352], pos_data[31:0]));
              expect_pointer++;
            end
            entry = expect_memory[expect_pointer];
            if (int'(entry[383:376]) != EXPECT_MARKER) begin
              fail($sformatf("layer-end marker %h where expected entry %0d is of kind %0d",
                             pos_data[31:0], expect_pointer, entry[383:376]));
            end else begin
              code_index = int'(entry[287:256]);
              expected_positions = entry[255:0];
              expected_positions[31:16] = expected_positions[31:16] - 16'(drops_by_code[code_index % CODE_DEPTH]);
              if (pos_data != expected_positions)
                fail($sformatf("layer-end marker %h, expected %h", pos_data[63:0], expected_positions[63:0]));
              marker_time[markers_seen % CODE_DEPTH] = edge_time;
              marker_clusters[markers_seen % CODE_DEPTH] = int'(entry[319:288]);
              expect_pointer++;
            end
            markers_seen++;
            progress_cycle = core_cycle;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  real apb_reset_limit = 25.0;

  always @(negedge apb_tick)
    if (!core_rst_n && $realtime - core_reset_start > apb_reset_limit && apb_pready && apb_psel && apb_penable)
      fail("apb_pready during core reset");

  task automatic apb_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output logic aborted);
    int waits;
    aborted = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    @(negedge apb_tick);
    if (!apb_rst_n) begin
      aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address[11:0];
    apb_pwdata = wdata;
    @(negedge apb_tick);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_tick);
      if (!apb_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB access to %h never completed", address));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted)
      @(posedge apb_tick);
    #(0.5);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    progress_cycle = core_cycle;
  endtask

  task automatic apb_write(input logic [31:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic        slverr;
    logic        aborted;
    apb_access(1'b1, address, data, rdata, slverr, aborted);
    if (!aborted && slverr != expect_error)
      fail($sformatf("APB write %h: pslverr %b, expected %b", address, slverr, expect_error));
  endtask

  task automatic apb_read(input logic [31:0] address, output logic [31:0] data, output logic slverr);
    logic aborted;
    apb_access(1'b0, address, '0, data, slverr, aborted);
  endtask

  task automatic apb_check(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input logic expect_error, input string what);
    logic [31:0] data;
    logic        slverr;
    apb_read(address, data, slverr);
    if ((data & mask) != (expected & mask) || slverr != expect_error)
      fail($sformatf("APB read %h (%s): %h pslverr %b, expected %h pslverr %b", address, what, data,
                     slverr, expected, expect_error));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic wait_until(input real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  task automatic pulse_core_reset(input real length);
    real release_time;
    core_rst_n = 1'b0;
    release_time = next_release($realtime + length, 0.0, core_period);
    wait_until(release_time);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_mem_reset(input real length);
    mem_rst_n = 1'b0;
    #(length);
    mem_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length);
    real release_time;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    release_time = next_release($realtime + length, APB_PHASE + APB_PERIOD / 2.0, APB_PERIOD);
    wait_until(release_time);
    apb_rst_n = 1'b1;
  endtask

  task automatic run_reset(input logic [383:0] command);
    int          which;
    int          anchor;
    real         offset;
    int          parameter_value;
    real         core_length;
    real         mem_length;
    real         apb_length;
    real         mem_delay;
    real         apb_delay;
    int          start;
    logic [31:0] rdata;
    logic        slverr;
    logic        aborted;
    string       names;

    which = int'(command[375:352]);
    anchor = int'(command[351:320]);
    offset = real'(command[319:288]) / 1000.0;
    parameter_value = int'(command[287:256]);
    core_length = real'(command[31:0]) / 1000.0;
    mem_length = real'(command[63:32]) / 1000.0;
    apb_length = real'(command[95:64]) / 1000.0;
    mem_delay = real'(command[127:96]) / 1000.0;
    apb_delay = real'(command[159:128]) / 1000.0;

    case (anchor)
      ANCHOR_CODE: begin
        start = code_taken;
        wait (code_taken != start);
        wait_until(code_handshake_time + offset);
      end
      ANCHOR_BEAT: begin
        start = beat_count[parameter_value];
        wait (beat_count[parameter_value] != start);
        #(offset);
      end
      ANCHOR_ADDRESS: begin
        start = ar_count[parameter_value];
        wait (ar_count[parameter_value] != start);
        #(offset);
      end
      ANCHOR_ROW: begin
        wait (in_tile && current_row == parameter_value);
        #(offset);
      end
      default: #(offset);
    endcase

    names = "";
    if (which[0])
      names = {names, " core"};
    if (which[1])
      names = {names, " mem"};
    if (which[2])
      names = {names, " apb"};
    $display("reset%s at %.3f ns: tile row %0d, %0d tiles and %0d markers seen, %0d beats on channel 0",
             names, $realtime, current_row, tiles_seen, markers_seen, beat_count[0]);
    fork
      begin
        if (anchor == ANCHOR_APB_WRITE)
          apb_access(1'b1, 32'(parameter_value), command[191:160], rdata, slverr, aborted);
      end
      begin
        fork
          if (which[0])
            pulse_core_reset(core_length);
          if (which[1]) begin
            #(mem_delay);
            pulse_mem_reset(mem_length);
          end
          if (which[2]) begin
            #(apb_delay);
            pulse_apb_reset(apb_length);
          end
        join
      end
    join
  endtask

  // Core reset in each core cycle of one APB access, checking that the access
  // completes exactly once and that a register then holds one of two values.
  task automatic reset_step_apb(input logic [383:0] command);
    logic        write;
    logic [31:0] address;
    logic [31:0] wdata;
    int          steps;
    logic [31:0] check_address;
    logic [31:0] allowed_first;
    logic [31:0] allowed_second;
    real         length;
    logic [31:0] setup_address;
    logic [31:0] setup_data;
    logic [31:0] rdata;
    logic [31:0] value;
    logic        slverr;
    logic        aborted;
    longint      access_start;

    write = command[352];
    address = command[351:320];
    wdata = command[319:288];
    steps = int'(command[287:256]);
    check_address = command[31:0];
    allowed_first = command[63:32];
    allowed_second = command[95:64];
    length = real'(command[127:96]) / 1000.0;
    setup_address = command[159:128];
    setup_data = command[191:160];

    access_start = core_cycle;
    apb_access(write, address, wdata, rdata, slverr, aborted);
    $display("APB %s of %h takes %0d core cycles without a reset; stepping %0d cycles",
             write ? "write" : "read", address, core_cycle - access_start, steps);
    for (int step = 0; step < steps; step++) begin
      if (setup_address != 32'hFFFFFFFF)
        apb_write(setup_address, setup_data, 1'b0);
      fork
        apb_access(write, address, wdata, rdata, slverr, aborted);
        begin
          @(negedge apb_tick);
          repeat (step)
            @(negedge core_tick);
          pulse_core_reset(length);
        end
      join
      if (aborted)
        fail($sformatf("APB access aborted at reset step %0d", step));
      if (!write && rdata != allowed_first && rdata != allowed_second)
        fail($sformatf("reset step %0d: read %h gave %h, expected %h or %h", step, address, rdata,
                       allowed_first, allowed_second));
      if (check_address != 32'hFFFFFFFF) begin
        apb_read(check_address, value, slverr);
        if (value != allowed_first && value != allowed_second)
          fail($sformatf("reset step %0d: register %h holds %h, expected %h or %h", step,
                         check_address, value, allowed_first, allowed_second));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test mode
  // --------------------------------------------------------------------------

  // Every clock stops low before test_mode changes, so no root sees a partial
  // pulse. The synchronized resets stay released in test mode, so the state
  // left by functional operation carries over. Without +scan=1 the segment
  // runs on the functional clocks, and scan_clk stays still.
  task automatic set_test_mode(input logic enable);
    if (enable == test_mode)
      return;
    if (enable) begin
      functional_clocks = 1'b0;
      #(2.0 * APB_PERIOD);
      test_mode = 1'b1;
      #(1.0);
      scan_running = 1'b1;
    end else begin
      scan_running = 1'b0;
      #(2.0 * SCAN_PERIOD);
      test_mode = 1'b0;
      #(1.0);
      functional_clocks = 1'b1;
    end
    $display("test mode %0d at %.3f ns", enable, $realtime);
  endtask

  // --------------------------------------------------------------------------
  // Command interpreter
  // --------------------------------------------------------------------------

  task automatic check_counts(input logic [383:0] command);
    logic [31:0] selected;
    logic [31:0] tiles;
    logic [31:0] markers;
    logic [31:0] dropped;
    logic [31:0] status;
    selected = command[31:0];
    tiles = command[63:32] - 32'(segment_drops);
    markers = command[95:64];
    dropped = command[127:96] + 32'(segment_drops);
    status = command[159:128];
    apb_check(SELECTED, selected, 32'hFFFFFFFF, 1'b0, "SELECTED");
    apb_check(TILES, tiles, 32'hFFFFFFFF, 1'b0, "TILES");
    apb_check(LAYERS_SENT, markers, 32'hFFFFFFFF, 1'b0, "LAYERS");
    apb_check(DROPPED, dropped, 32'hFFFFFFFF, 1'b0, "DROPPED");
    apb_check(STATUS, status, 32'hFFFFFFFF, 1'b0, "STATUS");
  endtask

  // Mean interval between layer-end markers of one group of codes, from the
  // marker a given number after the group's start. A bound of 0 stands for
  // 4 cycles per cluster of each layer (4 for a layer of none), for groups
  // of mixed layers.
  task automatic check_interval(input logic [383:0] command);
    int  clusters;
    int  first;
    int  count;
    real bound;
    real interval;
    real mean;
    real shortest;
    real longest;
    string label;

    clusters = int'(command[375:352]);
    label = clusters == 1 ? "layers of 1 cluster" : $sformatf("layers of %0d clusters", clusters);
    if (code_pace > 0)
      label = {label, $sformatf(", codes offered %0d cycles after the last handshake", code_pace)};
    first = interval_base + int'(command[351:320]);
    count = int'(command[319:288]);
    bound = real'(command[287:256]);
    if (count < 1 || first + count >= markers_seen) begin
      fail($sformatf("%s: %0d markers seen, too few to measure their interval", label,
                     markers_seen - interval_base));
      return;
    end
    if (bound == 0.0) begin
      for (int index = first + 1; index <= first + count; index++)
        bound += 4.0 * real'(marker_clusters[index % CODE_DEPTH] > 1 ? marker_clusters[index % CODE_DEPTH] : 1);
      bound = bound / real'(count);
      label = $sformatf("layers of 0 to %0d clusters, codes offered 4n cycles after the last handshake (n of the layer before)",
                        clusters);
    end
    mean = (marker_time[(first + count) % CODE_DEPTH] - marker_time[first % CODE_DEPTH])
           / core_period / real'(count);
    shortest = 1.0e9;
    longest = 0.0;
    for (int index = first + 1; index <= first + count; index++) begin
      interval = (marker_time[index % CODE_DEPTH] - marker_time[(index - 1) % CODE_DEPTH]) / core_period;
      if (interval < shortest)
        shortest = interval;
      if (interval > longest)
        longest = interval;
    end
    $display("%s: layer-end markers every %.2f core cycles (%.0f to %.0f apart, %0d intervals), bound %.2f",
             label, mean, shortest, longest, count, bound);
    if (mean > bound + 0.001)
      fail($sformatf("%s: layer-end markers every %.2f core cycles, bound %.2f", label, mean, bound));
  endtask

  // The next test of a chained run starts once every event of the one before
  // has been seen, behind a core reset, so that it finds the registers,
  // counters and error words at their reset values as when run alone.
  task automatic next_test();
    int   junction;
    logic latency_kept;
    junction = test_expect_start[test_index + 1] - 1;
    while (!(expect_pointer >= junction && code_taken == code_pushed && !in_tile))
      @(negedge core_tick);
    repeat (200)
      @(negedge core_tick);
    if (expect_pointer != junction)
      fail($sformatf("test %s: events after the end of the expected list", test_names[test_index]));
    if (drop_window)
      check_drop_bound();
    for (int index = 0; index < CODE_DEPTH; index++)
      drops_by_code[index] = 0;
    test_index++;
    expect_base = test_expect_start[test_index];
    test_first_marker[test_index] = markers_seen;

    // every fetched stripe has left as a tile, so the last-beat check stays in step
    latency_kept = !any_reset_seen;
    pulse_core_reset(NEXT_TEST_RESET);
    @(negedge core_tick);
    if (latency_kept)
      any_reset_seen = 1'b0;
    $display("test %s from %.3f ns", test_names[test_index], $realtime);
  endtask

  task automatic run_program();
    logic [383:0] command;
    int           op;
    int           target;
    logic [31:0]  rdata;
    logic         slverr;

    for (int index = 0; index < PROGRAM_DEPTH; index++) begin
      command = program_memory[index];
      op = int'(command[383:376]);
      progress_cycle = core_cycle;
      case (op)
        OP_END:
          return;
        OP_APB_WRITE:
          apb_write(command[351:320], command[319:288], command[352]);
        OP_APB_READ:
          apb_check(command[351:320], command[319:288], command[287:256], command[352], "register");
        OP_APB_READ_ANY: begin
          apb_read(command[351:320], rdata, slverr);
          if (rdata != command[319:288] && rdata != command[287:256])
            fail($sformatf("APB read %h: %h, expected %h or %h", command[351:320], rdata,
                           command[319:288], command[287:256]));
        end
        OP_TABLE_ROW: begin
          if (command[351:320] != 32'hFFFFFFFF)
            apb_write(TABLE_INDEX, command[351:320], 1'b0);
          for (int word = 0; word < 8; word++)
            apb_write(TABLE_DATA + 32'(4 * word), command[32*word +: 32], 1'b0);
          apb_write(TABLE_CTRL, 32'd1, 1'b0);
        end
        OP_CODE: begin
          if (code_pushed - code_taken >= CODE_DEPTH)
            fail("code queue overflow in the bench");
          code_queue_data[code_pushed % CODE_DEPTH] = command[255:0];
          code_queue_layer[code_pushed % CODE_DEPTH] = command[322:320];
          code_queue_probe[code_pushed % CODE_DEPTH] = command[352];
          code_queue_pace[code_pushed % CODE_DEPTH] = int'(command[375:360]);
          code_pushed++;
        end
        OP_CODE_GAPS:
          code_gap = int'(command[351:320]);
        OP_CODE_PACE:
          code_pace = int'(command[351:320]);
        OP_WAIT_EVENTS: begin
          target = expect_base + int'(command[351:320]);
          wait (expect_pointer >= target && code_taken == code_pushed && !in_tile);
          repeat (int'(command[319:288]))
            @(negedge core_tick);
        end
        OP_WAIT:
          repeat (int'(command[351:320]))
            @(negedge core_tick);
        OP_MEMORY: begin
          memory_latency_min = int'(command[351:320]);
          memory_latency_max = int'(command[319:288]);
          memory_arready_gap = int'(command[287:280]);
          memory_rvalid_gap = int'(command[279:272]);
          memory_resp_period = int'(command[271:264]);
          memory_last_period = int'(command[263:256]);
          memory_switching = int'(command[359:352]);
          memory_switch_min = int'(command[31:0]);
          memory_switch_max = int'(command[63:32]);
          switches_required = int'(command[95:64]);
        end
        OP_RATE: begin
          rate_target = command[327:320];
          wait (rate_ack == rate_target && switch_idle == 8'hFF);
        end
        OP_CHECK_COUNTS:
          check_counts(command);
        OP_CHECK_ERRORS:
          for (int ch = 0; ch < 8; ch++)
            apb_check(ERRORS + 32'(4 * ch), command[32*ch +: 32], 32'hFFFFFFFF, 1'b0, "ERRORS");
        OP_RESET:
          run_reset(command);
        OP_RESET_STEP_APB:
          reset_step_apb(command);
        OP_TEST_MODE:
          if (scan_runs)
            set_test_mode(command[320]);
        OP_INTERVAL_START:
          interval_base = markers_seen;
        OP_CHECK_INTERVAL:
          check_interval(command);
        OP_NEXT_TEST:
          next_test();
        default:
          fail($sformatf("unknown command %0d at line %0d", op, index));
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  task automatic report_figures();
    real rows_per_cycle;
    real sum_n;
    real sum_i;
    real sum_nn;
    real sum_ni;
    real count;
    real slope;
    real interval;
    int  first_marker;
    int  end_marker;
    int  total_switches;
    int  total_stops;

    $display("tiles %0d, markers %0d, drops %0d, probes %0d, tile latency samples %0d",
             tiles_seen, markers_seen, total_drops, probes, tile_latency_samples);
    if (mem_resets > 0)
      $display("memory resets %0d, drops bounded below after %0d of them", mem_resets, bounds_checked);
    if (probes > 0)
      $display("FIGURE code_to_ar_ns %.3f", probe_worst);
    if (tile_latency_samples > 0)
      $display("FIGURE last_beat_to_tile_ns %.3f", tile_latency_worst);

    if (test_name == "workload" || test_name == "low_rate") begin
      if (rows_seen < 256 * 8)
        fail("too few rows to measure the tile rate");
      rows_per_cycle = real'(rows_seen) / ((last_row_time - first_row_time) / core_period + 1.0);
      if (test_name == "workload")
        $display("FIGURE tile_rate_pct %.2f", 100.0 * rows_per_cycle);
      else
        $display("FIGURE low_rate_tile_rate_pct %.2f", 100.0 * rows_per_cycle);
    end

    // steady-state scoring interval, fitted over the markers after the first
    for (int test = 0; test < test_names.size() && test < 8; test++) begin
      if (test_names[test] != "score")
        continue;
      first_marker = test_first_marker[test];
      end_marker = test + 1 < test_names.size() ? test_first_marker[test + 1] : markers_seen;
      sum_n = 0.0;
      sum_i = 0.0;
      sum_nn = 0.0;
      sum_ni = 0.0;
      count = 0.0;
      for (int index = first_marker + 2; index < end_marker && index < CODE_DEPTH; index++) begin
        interval = (marker_time[index] - marker_time[index - 1]) / core_period;
        sum_n += real'(marker_clusters[index]);
        sum_i += interval;
        sum_nn += real'(marker_clusters[index]) * real'(marker_clusters[index]);
        sum_ni += real'(marker_clusters[index]) * interval;
        count += 1.0;
      end
      if (count < 3.0 || count * sum_nn - sum_n * sum_n == 0.0) begin
        fail("too few markers to measure the scoring rate");
      end else begin
        slope = (count * sum_ni - sum_n * sum_i) / (count * sum_nn - sum_n * sum_n);
        $display("FIGURE score_cycles_per_cluster %.3f", slope);
      end
    end

    total_switches = 0;
    total_stops = 0;
    for (int ch = 0; ch < 8; ch++) begin
      total_switches += switch_count[ch];
      total_stops += stop_with_rready_low[ch];
    end
    if (total_switches > 0)
      $display("set-point switches %0d, %0d requested with a beat held off by axi_rready",
               total_switches, total_stops);
    for (int ch = 0; ch < 8; ch++)
      if (switch_count[ch] < switches_required)
        fail($sformatf("channel %0d: %0d set-point switches, %0d required", ch, switch_count[ch],
                       switches_required));
  endtask

  // --------------------------------------------------------------------------
  // Main sequence and watchdog
  // --------------------------------------------------------------------------

  initial begin
    string path;
    int    name_start;
    int    program_end;
    int    expect_end;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan=%d", scan_runs));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    for (int index = 0; index < CODE_DEPTH; index++)
      drops_by_code[index] = 0;
    for (int index = 0; index < PROGRAM_DEPTH; index++)
      program_memory[index] = '0;
    for (int index = 0; index < EXPECT_DEPTH; index++)
      expect_memory[index] = '0;
    // +test=A,B runs the programs of A and B one after the other
    name_start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        test_names.push_back(test_name.substr(name_start, index - 1));
        name_start = index + 1;
      end
    end
    if (test_names.size() > 8)
      fail("more than 8 tests in one run");
    program_end = 0;
    expect_end = 0;
    for (int test = 0; test < test_names.size() && test < 8; test++) begin
      if (test > 0) begin
        program_memory[program_end] = {8'(OP_NEXT_TEST), 376'd0};
        program_end++;
        expect_memory[expect_end] = {8'(EXPECT_SEGMENT), 376'd0};
        expect_end++;
      end
      test_expect_start[test] = expect_end;
      test_first_marker[test] = 0;
      path = {"tests/cases/", test_names[test], "_program.hex"};
      $readmemh(path, program_memory, program_end);
      path = {"tests/cases/", test_names[test], "_expect.hex"};
      $readmemh(path, expect_memory, expect_end);
      if (program_memory[program_end] == '0)
        fail($sformatf("no program for test %s", test_names[test]));
      while (program_end < PROGRAM_DEPTH - 1 && program_memory[program_end] != '0)
        program_end++;
      while (expect_end < EXPECT_DEPTH - 1 && expect_memory[expect_end] != '0)
        expect_end++;
    end
    $display("cfe_top_tb: test %s, seed %0d, core period %.3f ns", test_name, seed, core_period);

    // every domain in reset, then released in turn
    #(100.0);
    apb_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    wait_until(next_release($realtime + 5.0, 0.0, core_period));
    core_rst_n = 1'b1;
    run_started = 1'b1;

    run_program();

    // Polled, not waited on: a function call inside wait() breaks some Verilator builds.
    while (!(expect_kind(expect_pointer) == EXPECT_END && code_taken == code_pushed && !in_tile))
      @(negedge core_tick);
    repeat (200)
      @(negedge core_tick);
    if (expect_kind(expect_pointer) != EXPECT_END)
      fail("events after the end of the expected list");
    if (drop_window)
      check_drop_bound();
    checks_done = 1'b1;
    #(1.0);
    report_figures();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

  initial begin
    forever begin
      #(1000.0);
      if (core_cycle - progress_cycle > 200000) begin
        $display("BENCH FAIL watchdog: no progress for 200,000 core cycles (expected entry %0d, codes %0d of %0d)",
                 expect_pointer, code_taken, code_pushed);
        $finish;
      end
    end
  end

endmodule
