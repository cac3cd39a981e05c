// ============================================================================
// fetch_channel_tb.sv : self-checking testbench of one fetch channel
// ============================================================================

`timescale 1ns / 1ps

module fetch_channel_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int TRACKER_ENTRIES = 128;

  // Longest read latency at full rate, in channel cycles from the AR handshake
  // edge to the edge of the first beat's handshake.
  localparam int LATENCY_BOUND = 4 * TRACKER_ENTRIES - 1;

  localparam int  CHANNEL = 5;
  localparam real HI_PERIOD = 1.0;
  localparam real LO_PERIOD = 2.0;
  localparam real CH_PHASE = 0.29;
  localparam int  QUEUE_DEPTH = 512;
  localparam int  CLUSTER_DEPTH = 1024;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         ch_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mem_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [31:0]  desc_addr = '0;
  logic         desc_flush = 1'b0;
  logic         wr_valid;
  logic         wr_ready = 1'b0;
  logic         wr_slot;
  logic [6:0]   wr_row;
  logic [255:0] wr_data;
  logic [1:0]   slot_open = 2'b00;
  logic [1:0]   slot_gen = 2'b00;
  logic         stat_ch_ready;
  logic         stat_resp_err;
  logic         stat_last_err;

  fetch_channel dut (
    .core_clk      (core_clk),
    .ch_clk        (ch_clk),
    .core_rst_n    (core_rst_n),
    .mem_rst_n     (mem_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_addr     (desc_addr),
    .desc_flush    (desc_flush),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_slot       (wr_slot),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .slot_open     (slot_open),
    .slot_gen      (slot_gen),
    .stat_ch_ready (stat_ch_ready),
    .stat_resp_err (stat_resp_err),
    .stat_last_err (stat_last_err)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string  test_name = "full_rate";
  int     seed = 1;
  real    core_period = 1.0;
  real    ch_period = HI_PERIOD;
  int     failures = 0;
  longint core_cycle = 0;
  longint progress_cycle = 0;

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

  function automatic logic [127:0] beat_data(input logic [31:0] address);
    logic [127:0] data;
    for (int word = 0; word < 4; word++)
      data[32*word +: 32] = mix32(address + 32'(4 * word) + 32'(CHANNEL) * 32'h9E3779B9);
    return data;
  endfunction

  function automatic logic [1:0] beat_response(input logic [31:0] address, input int period);
    logic [31:0] hashed;
    if (period == 0)
      return 2'd0;
    hashed = mix32(address ^ 32'h5BD1E995 ^ (32'(CHANNEL) << 24));
    if (hashed % 32'(period) == 0)
      return 2'd2 + {1'b0, hashed[16]};
    if (hashed % 32'(period) == 1)
      return 2'd1;
    return 2'd0;
  endfunction

  function automatic logic [3:0] burst_last_pattern(input logic [31:0] address, input int period);
    logic [31:0] hashed;
    logic [3:0]  pattern;
    if (period == 0)
      return 4'b1000;
    hashed = mix32(address ^ 32'h27D4EB2F ^ (32'(CHANNEL) << 24));
    if (hashed % 32'(period) != 0)
      return 4'b1000;
    pattern = hashed[11:8];
    if (pattern == 4'b1000)
      pattern = 4'b0000;
    return pattern;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(CH_PHASE);
    forever begin
      ch_clk = ~ch_clk;
      #(ch_period / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Memory controller
  // --------------------------------------------------------------------------

  int          latency_min = 1;
  int          latency_max = 1;
  int          arready_gap = 0;
  logic        arready_hold = 1'b0;
  int          arready_grants = 0;
  int          rvalid_gap = 0;
  int          resp_period = 0;
  int          last_period = 0;
  int          expected_resp_errors = 0;
  int          expected_last_errors = 0;
  longint      ch_cycle = 0;
  int          beats = 0;
  longint      beat_cycle [0:65535];
  int          ar_handshakes = 0;
  int          held_beats = 0;

  logic [31:0] queue_address [0:QUEUE_DEPTH-1];
  longint      queue_ready [0:QUEUE_DEPTH-1];
  int          head = 0;
  int          tail = 0;
  int          queued = 0;
  int          beat = 0;
  longint      last_ready = 0;
  logic        prev_arvalid = 1'b0;
  logic        prev_arready = 1'b0;
  logic        prev_rvalid = 1'b0;
  logic        prev_rready = 1'b0;
  logic [31:0] prev_araddr = '0;
  logic [7:0]  prev_arlen = '0;
  logic [2:0]  prev_arsize = '0;
  logic [1:0]  prev_arburst = '0;
  logic [31:0] expected_next = '0;
  logic        stripe_open = 1'b0;
  int          mem_reset_ticks = 0;
  logic        stale_allowed = 1'b0;

  always @(negedge ch_clk) begin
    int          latency;
    logic [31:0] address;
    logic [31:0] beat_address;
    logic [3:0]  pattern;

    ch_cycle++;

    // reset with the channel side
    if (!mem_rst_n) begin
      mem_reset_ticks++;
      if (mem_reset_ticks > 3 && axi_arvalid)
        fail("axi_arvalid during memory reset");
      head = 0;
      tail = 0;
      queued = 0;
      beat = 0;
      stripe_open = 1'b0;
      axi_arready = 1'b0;
      axi_rvalid = 1'b0;
      prev_arvalid = 1'b0;
      prev_arready = 1'b0;
      prev_rvalid = 1'b0;
      prev_rready = 1'b0;
    end else begin
      mem_reset_ticks = 0;

      // address handshake at the edge just passed
      if (prev_arvalid && prev_arready) begin
        ar_handshakes++;
        if (prev_arlen != 8'd3 || prev_arsize != 3'd4 || prev_arburst != 2'd1)
          fail($sformatf("AR len %0d size %0d burst %0d", prev_arlen, prev_arsize, prev_arburst));
        // after a core reset the stripe in progress may go on for the few
        // addresses issued before the reset reached the channel side
        if (stale_allowed && prev_araddr == expected_next) begin
          stripe_open = 1'b0;
        end else begin
          stale_allowed = 1'b0;
          if (stripe_open && prev_araddr != expected_next)
            fail($sformatf("AR address %h, expected %h within the stripe", prev_araddr, expected_next));
          if (!stripe_open && prev_araddr[11:0] != 12'd0)
            fail($sformatf("AR address %h starts a stripe off 4 KiB", prev_araddr));
        end
        stripe_open = prev_araddr[11:0] != 12'hFC0 && !stale_allowed;
        expected_next = prev_araddr + 32'd64;
        pattern = burst_last_pattern(prev_araddr, last_period);
        if (pattern != 4'b1000)
          expected_last_errors++;
        for (int index = 0; index < 4; index++)
          if (beat_response(prev_araddr + 32'(16 * index), resp_period) >= 2'd2)
            expected_resp_errors++;
        latency = latency_min + int'($urandom_range(latency_max - latency_min));
        queue_address[tail] = prev_araddr;
        queue_ready[tail] = (ch_cycle + longint'(latency) - 1 > last_ready)
                            ? ch_cycle + longint'(latency) - 1 : last_ready;
        last_ready = queue_ready[tail];
        tail = (tail + 1) % QUEUE_DEPTH;
        queued++;
        if (queued > TRACKER_ENTRIES + 2)
          fail($sformatf("%0d bursts outstanding with %0d tracker entries", queued, TRACKER_ENTRIES));
      end

      // data handshake at the edge just passed
      if (prev_rvalid && prev_rready) begin
        beat_cycle[beats % 65536] = ch_cycle;
        beats++;
        axi_rvalid = 1'b0;
        beat++;
        if (beat == 4) begin
          beat = 0;
          head = (head + 1) % QUEUE_DEPTH;
          queued--;
        end
      end

      if (prev_arvalid && !prev_arready && (!axi_arvalid || axi_araddr != prev_araddr))
        fail("AR withdrawn or changed before its handshake");

      // an address still offered in a core reset completes later as stale
      if (!core_rst_n) begin
        stale_allowed = stale_allowed | stripe_open;
        stripe_open = 1'b0;
        if (axi_arvalid) begin
          stale_allowed = 1'b1;
          expected_next = axi_araddr;
        end
      end

      prev_arvalid = axi_arvalid;
      prev_araddr = axi_araddr;
      prev_arlen = axi_arlen;
      prev_arsize = axi_arsize;
      prev_arburst = axi_arburst;
      prev_rready = axi_rready;
      if (axi_rvalid && !axi_rready)
        held_beats++;

      // next cycle's inputs
      if (arready_hold) begin
        axi_arready = arready_grants > 0 && axi_arvalid;
        if (axi_arready)
          arready_grants--;
      end else begin
        axi_arready = int'($urandom_range(99)) >= arready_gap;
      end
      if (!axi_rvalid && queued > 0 && queue_ready[head] <= ch_cycle
          && int'($urandom_range(99)) >= rvalid_gap) begin
        address = queue_address[head];
        beat_address = address + 32'(16 * beat);
        pattern = burst_last_pattern(address, last_period);
        axi_rvalid = 1'b1;
        axi_rdata = beat_data(beat_address);
        axi_rresp = beat_response(beat_address, resp_period);
        axi_rlast = pattern[beat];
      end
      prev_arready = axi_arready;
      prev_rvalid = axi_rvalid;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor source and tile buffer pair
  // --------------------------------------------------------------------------

  // Cluster n of the current sequence writes slot n[0] while the slot is open
  // for generation n[1]; n drains once complete and after n-1, which opens the
  // slot for n+2.
  logic [31:0] pending_address [0:CLUSTER_DEPTH-1];
  int          pending_pushed = 0;
  int          pending_taken = 0;
  int          descriptor_gap = 0;
  logic [31:0] cluster_address [0:CLUSTER_DEPTH-1];
  int          accepted = 0;
  int          written_cluster = 0;
  int          written_row = 0;
  int          drained = 0;
  int          drain_left = 0;
  int          drain_cycles = 0;
  int          drain_jitter = 0;
  int          wr_ready_mode = 0;
  int          words_written = 0;
  int          resp_pulses = 0;
  int          last_pulses = 0;
  logic        prev_wr_valid = 1'b0;
  logic        prev_wr_ready = 1'b0;
  logic        prev_wr_slot = 1'b0;
  logic [6:0]  prev_wr_row = '0;
  logic [255:0] prev_wr_data = '0;
  logic        prev_desc_valid = 1'b0;
  logic        prev_desc_ready = 1'b0;
  logic [1:0]  prev_slot_open = '0;
  logic [1:0]  prev_slot_gen = '0;
  logic        sequence_restart = 1'b0;
  logic        flushing = 1'b0;
  logic        core_reset_seen = 1'b0;
  logic        blocked = 1'b0;

  task automatic restart_sequence();
    accepted = 0;
    written_cluster = 0;
    written_row = 0;
    drained = 0;
    drain_left = 0;
    slot_open = 2'b11;
    slot_gen = 2'b00;
    prev_wr_valid = 1'b0;
    prev_desc_valid = 1'b0;
  endtask

  always @(negedge core_clk) begin
    logic [31:0]  stripe;
    logic [255:0] expected;
    int           slot;

    core_cycle++;

    if (!core_rst_n || flushing) begin
      // words during a reset or a flush belong to no cluster
      if (!core_rst_n && core_reset_seen && (wr_valid || desc_ready))
        fail("wr_valid or desc_ready during core reset");
      core_reset_seen = !core_rst_n;
      restart_sequence();
      if (flushing)
        slot_open = 2'b00;
      blocked = 1'b1;
      desc_valid = 1'b0;
      wr_ready = 1'b1;
      prev_wr_ready = 1'b1;
    end else begin
      core_reset_seen = 1'b0;
      if (blocked)
        slot_open = 2'b11;
      blocked = 1'b0;
      // descriptor handshake at the edge just passed
      if (prev_desc_valid && prev_desc_ready) begin
        cluster_address[accepted % CLUSTER_DEPTH] = desc_addr;
        accepted++;
        pending_taken++;
        progress_cycle = core_cycle;
      end

      // word handshake at the edge just passed
      if (prev_wr_valid && prev_wr_ready) begin
        words_written++;
        progress_cycle = core_cycle;
        if (written_cluster >= accepted) begin
          fail($sformatf("word for slot %0d row %0d with no cluster outstanding", prev_wr_slot, prev_wr_row));
        end else begin
          stripe = cluster_address[written_cluster % CLUSTER_DEPTH];
          slot = written_cluster % 2;
          expected = {beat_data(stripe + 32'(32 * written_row) + 32'd16),
                      beat_data(stripe + 32'(32 * written_row))};
          if (int'(prev_wr_slot) != slot || int'(prev_wr_row) != written_row)
            fail($sformatf("cluster %0d: word to slot %0d row %0d, expected slot %0d row %0d",
                           written_cluster, prev_wr_slot, prev_wr_row, slot, written_row));
          if (!prev_slot_open[slot] || int'(prev_slot_gen[slot]) != (written_cluster / 2) % 2)
            fail($sformatf("cluster %0d: word written to slot %0d while open %b for generation %0d",
                           written_cluster, slot, prev_slot_open[slot], prev_slot_gen[slot]));
          if (prev_wr_data != expected)
            fail($sformatf("cluster %0d row %0d: data %h, expected %h", written_cluster, written_row,
                           prev_wr_data[63:0], expected[63:0]));
          written_row++;
          if (written_row == 128) begin
            written_row = 0;
            written_cluster++;
          end
        end
      end

      // drains in order; the slot then opens for the cluster after next
      if (drain_left > 0) begin
        drain_left--;
        if (drain_left == 0) begin
          slot_gen[drained % 2] = 1'(((drained + 2) / 2) % 2);
          slot_open[drained % 2] = 1'b1;
          drained++;
        end
      end else if (drained < written_cluster) begin
        drain_left = drain_cycles + (drain_jitter > 0 ? int'($urandom_range(drain_jitter)) : 0) + 1;
      end

      // status pulses
      if (stat_resp_err)
        resp_pulses++;
      if (stat_last_err)
        last_pulses++;

      // next cycle's inputs
      prev_wr_valid = wr_valid;
      prev_wr_slot = wr_slot;
      prev_wr_row = wr_row;
      prev_wr_data = wr_data;
      prev_desc_ready = desc_ready;
      prev_slot_open = slot_open;
      prev_slot_gen = slot_gen;
      case (wr_ready_mode)
        0: wr_ready = 1'b1;
        1: wr_ready = core_cycle[0];
        default: wr_ready = int'($urandom_range(99)) < 60;
      endcase
      prev_wr_ready = wr_ready;
      if (desc_valid && !prev_desc_ready) begin
        desc_valid = 1'b1;
      end else if (pending_taken < pending_pushed && int'($urandom_range(99)) >= descriptor_gap) begin
        desc_valid = 1'b1;
        desc_addr = pending_address[pending_taken % CLUSTER_DEPTH];
      end else begin
        desc_valid = 1'b0;
      end
      prev_desc_valid = desc_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  logic [31:0] next_stripe = 32'h4000_0000;

  task automatic push_clusters(input int count);
    for (int index = 0; index < count; index++) begin
      pending_address[pending_pushed % CLUSTER_DEPTH] = next_stripe;
      next_stripe = next_stripe + 32'h0001_3000;
      pending_pushed++;
    end
  endtask

  task automatic wait_done();
    wait (pending_taken == pending_pushed && written_cluster == accepted && drained == accepted);
    repeat (20)
      @(negedge core_clk);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles)
      @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // The top flushes the descriptor queue from a memory reset until the
  // channel reports ready again.
  task automatic memory_reset(input real length, input int tail);
    flushing = 1'b1;
    desc_flush = 1'b1;
    mem_rst_n = 1'b0;
    #(length);
    mem_rst_n = 1'b1;
    @(negedge core_clk);
    wait (stat_ch_ready);
    repeat (tail)
      @(negedge core_clk);
    desc_flush = 1'b0;
    @(negedge core_clk);
    flushing = 1'b0;
  endtask

  // Beats per channel cycle over the middle of a long fetch at fixed latency.
  task automatic measure_rate(input int latency, output real percent);
    int first;
    int last;
    wait_done();
    latency_min = latency;
    latency_max = latency;
    first = beats;
    push_clusters(10);
    wait_done();
    last = beats;
    // skip the first two stripes and the last one: fill and drain
    percent = 100.0 * real'(last - first - 768)
              / real'(beat_cycle[(last - 257) % 65536] - beat_cycle[(first + 512) % 65536] + 1);
  endtask

  initial begin
    real rate;
    real rate_at_bound;
    real rate_beyond;
    int  hold_release [6] = '{1, 2, 3, 4, 24, 40};
    int  first_beat;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    if (test_name == "low_rate")
      ch_period = LO_PERIOD;
    $display("fetch_channel_tb: test %s, seed %0d, core period %.3f ns, channel period %.3f ns",
             test_name, seed, core_period, ch_period);

    #(40.0);
    mem_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    restart_sequence();
    wait (stat_ch_ready);

    case (test_name)
      "full_rate": begin
        wr_ready_mode = 1;
        measure_rate(LATENCY_BOUND, rate_at_bound);
        measure_rate(LATENCY_BOUND + 1, rate_beyond);
        for (int latency = LATENCY_BOUND - 2; latency <= LATENCY_BOUND + 4; latency++) begin
          measure_rate(latency, rate);
          $display("latency %0d: %.3f%% of channel cycles carry a beat", latency, rate);
        end
        $display("FIGURE full_rate_pct_at_bound %.3f", rate_at_bound);
        $display("FIGURE full_rate_pct_beyond_bound %.3f", rate_beyond);
        if (rate_at_bound < 99.999)
          fail($sformatf("%.3f%% at the latency bound %0d, expected full rate", rate_at_bound, LATENCY_BOUND));
        if (rate_beyond >= 99.999)
          fail($sformatf("full rate one cycle beyond the latency bound %0d: the bound is not tight", LATENCY_BOUND));
      end
      "low_rate": begin
        wr_ready_mode = 2;
        latency_min = 1;
        latency_max = 2 * TRACKER_ENTRIES;
        rvalid_gap = 10;
        arready_gap = 10;
        push_clusters(8);
        wait_done();
      end
      "errors": begin
        wr_ready_mode = 2;
        latency_min = 1;
        latency_max = 50;
        rvalid_gap = 15;
        arready_gap = 15;
        resp_period = 5;
        last_period = 4;
        push_clusters(6);
        wait_done();
        #(20.0);
        if (resp_pulses != expected_resp_errors || last_pulses != expected_last_errors)
          fail($sformatf("error pulses: %0d response, %0d RLAST; expected %0d and %0d", resp_pulses,
                         last_pulses, expected_resp_errors, expected_last_errors));
        $display("response errors %0d, RLAST errors %0d", resp_pulses, last_pulses);
      end
      "core_reset": begin
        wr_ready_mode = 2;
        latency_min = 1;
        latency_max = 120;
        for (int round = 0; round < 4; round++) begin
          push_clusters(4);
          repeat (200 + 250 * round)
            @(negedge core_clk);
          core_reset(2 + 5 * round);
          // descriptors still waiting are offered again, from sequence 0
          push_clusters(2);
          wait_done();
        end

        // An address offered before the reset and held by ARREADY is accepted
        // at several points in and after the reset, and its beats are discarded.
        foreach (hold_release[index]) begin
          arready_hold = 1'b1;
          arready_grants = 0;
          push_clusters(1);
          wait (axi_arvalid);
          @(negedge core_clk);
          fork
            core_reset(20);
            begin
              repeat (hold_release[index])
                @(negedge ch_clk);
              arready_hold = 1'b0;
            end
          join
          push_clusters(2);
          wait_done();
        end
      end
      "mem_reset": begin
        wr_ready_mode = 2;
        latency_min = 1;
        latency_max = 120;
        for (int round = 0; round < 4; round++) begin
          push_clusters(4);
          repeat (150 + 300 * round)
            @(negedge core_clk);
          memory_reset(16.0 + 7.0 * real'(round), 4);
          pending_taken = pending_pushed;
          push_clusters(2);
          wait_done();
        end

        // A minimum reset a few beats into the beat FIFO's pointer range, with
        // the flush ended as early as the top ends it. Beats left from before
        // the reset would reach the tile port after the flush.
        arready_hold = 1'b1;
        arready_grants = 1;
        first_beat = beats;
        push_clusters(1);
        wait (beats == first_beat + 4);
        repeat (30)
          @(negedge core_clk);
        memory_reset(16.0, 1);
        arready_hold = 1'b0;
        pending_taken = pending_pushed;
        push_clusters(2);
        wait_done();
      end
      "flush": begin
        wr_ready_mode = 1;
        push_clusters(3);
        wait_done();
        @(negedge core_clk);
        desc_flush = 1'b1;
        flushing = 1'b1;
        repeat (6)
          @(negedge core_clk);
        desc_flush = 1'b0;
        @(negedge core_clk);
        flushing = 1'b0;
        // the first cluster after the flush is sequence 0 again, in slot 0
        push_clusters(5);
        wait_done();
      end
      "slots": begin
        wr_ready_mode = 2;
        latency_min = 1;
        latency_max = 30;
        drain_cycles = 400;
        drain_jitter = 600;
        descriptor_gap = 50;
        push_clusters(8);
        wait_done();
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("bursts %0d, beats %0d, cycles with a beat held off %0d, words %0d, clusters pushed %0d",
             ar_handshakes, beats, held_beats, words_written, pending_pushed);
    if (words_written == 0)
      fail("no tile word written");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

  initial begin
    forever begin
      #(1000.0);
      if (core_cycle - progress_cycle > 50000) begin
        $display("BENCH FAIL watchdog: no progress for 50,000 core cycles (clusters %0d accepted, %0d written, %0d drained)",
                 accepted, written_cluster, drained);
        $finish;
      end
    end
  end

endmodule
