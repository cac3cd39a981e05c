// ============================================================================
// tile_buffer.sv : tile slots, drain, flush and output pipeline
// ============================================================================

module tile_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          mem_rst_n,

  // Partitions
  input  logic [7:0]    wr_valid,
  input  logic [7:0]    wr_slot,
  input  logic [55:0]   wr_row,
  input  logic [2047:0] wr_data,
  output logic [7:0]    wr_ready,
  output logic [1:0]    slot_open,
  output logic [1:0]    slot_gen,
  output logic          desc_flush,
  input  logic [7:0]    stat_ch_ready,

  // Order queue
  input  logic          order_valid,
  input  logic          order_marker,
  input  logic [8:0]    order_cluster,
  input  logic [2:0]    order_layer,
  output logic          order_pop,

  // Tile SRAMs, index 2 x pair + slot
  output logic [7:0]    tile_ce,
  output logic [7:0]    tile_we,
  output logic [63:0]   tile_addr,
  output logic [1023:0] tile_wdata,
  input  logic [2047:0] tile_rdata,

  // Map SRAMs and table window
  output logic [1:0]    map_ce,
  output logic          map_we,
  output logic [7:0]    map_addr,
  output logic [255:0]  map_wdata,
  input  logic [255:0]  map_rdata0,
  input  logic [255:0]  map_rdata1,
  input  logic          table_req,
  input  logic          table_write,
  input  logic          table_map,
  input  logic [8:0]    table_cluster,
  input  logic [255:0]  table_wdata,
  output logic          map_grant,
  output logic [255:0]  table_rdata,

  // Engine
  output logic [1023:0] tile_data,
  output logic          tile_valid,
  output logic          tile_first,
  output logic [255:0]  pos_data,
  output logic          pos_valid,
  output logic          pos_last,

  output logic          flushing,
  output logic          draining,
  output logic          dropped
);

  // Write ports
  logic [3:0]   write_valid;
  logic [3:0]   write_slot;
  logic [7:0]   write_addr [4];

  // Slots
  logic [10:0]  word_count [2];
  logic [10:0]  word_count_next [2];
  logic [2:0]   slot_writes [2];
  logic [1:0]   complete;
  logic         next_slot;

  // Drain and flush
  logic         flush;
  logic         flush_end;
  logic         mem_rst_seen_n;
  logic [7:0]   channel_reset_seen;
  logic         request_free;
  logic         drain_start;
  logic         marker_start;
  logic         drain_last;
  logic         read_active;
  logic [7:0]   read_row;
  logic         read_slot;
  logic         map_select;
  logic         marker_request;
  logic [2:0]   marker_layer;
  logic [15:0]  marker_tiles;
  logic [15:0]  layer_tiles;
  logic         table_slot;
  logic         table_load;
  logic         table_fetch;
  logic         table_upper;

  // Output pipeline
  logic         tile_stage   [1:4];
  logic         first_stage  [1:4];
  logic         pos_stage    [1:4];
  logic         last_stage   [1:4];
  logic         slot_stage1;
  logic         map_stage1;
  logic [2:0]   layer_stage1;
  logic [15:0]  tiles_stage1;
  logic [255:0] row_read [4];
  logic [255:0] row_pipe1 [4];
  logic [255:0] row_pipe2 [4];
  logic [255:0] pos_read;
  logic [255:0] pos_pipe1;
  logic [255:0] pos_pipe2;
  logic [255:0] pos_word;

  // ------------------------------------------------------------------
  // Write ports, one per pair
  // ------------------------------------------------------------------

  for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
    tile_write_port u_write (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .discard     (flush),
      .wr_valid    (wr_valid[2*pair +: 2]),
      .wr_slot     (wr_slot[2*pair +: 2]),
      .wr_row      (wr_row[14*pair +: 14]),
      .wr_data     (wr_data[512*pair +: 512]),
      .wr_ready    (wr_ready[2*pair +: 2]),
      .write_valid (write_valid[pair]),
      .write_slot  (write_slot[pair]),
      .write_addr  (write_addr[pair]),
      .write_data  (tile_wdata[256*pair +: 256])
    );

    // Writes and the drain never meet in one SRAM: a slot takes the words
    // of its next cluster only after its drain has issued the last row.
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      logic write_here;
      logic read_here;

      assign write_here = write_valid[pair] && write_slot[pair] == 1'(slot);
      assign read_here  = read_active && read_slot == 1'(slot);

      assign tile_ce[2*pair + slot]          = write_here || read_here;
      assign tile_we[2*pair + slot]          = write_here;
      assign tile_addr[8*(2*pair + slot) +: 8] = write_here ? write_addr[pair] : read_row;
    end
  end

  // ------------------------------------------------------------------
  // Slot states
  // ------------------------------------------------------------------

  for (genvar slot = 0; slot < 2; slot++) begin : gen_state
    always_comb begin
      slot_writes[slot] = '0;
      for (int pair = 0; pair < 4; pair++) begin
        slot_writes[slot] = slot_writes[slot] + 3'(write_valid[pair] && write_slot[pair] == 1'(slot));
      end
    end

    assign word_count_next[slot] = word_count[slot] + 11'(slot_writes[slot]);

    // A slot is complete at 8 stripes of 128 words. It opens for the
    // cluster two sequence numbers on once its drain has issued row 255.
    always_ff @(posedge clk) begin
      if (!rst_n || flush_end) begin
        word_count[slot] <= '0;
        complete[slot]   <= 1'b0;
        slot_open[slot]  <= 1'b1;
        slot_gen[slot]   <= 1'b0;
      end else if (drain_last && read_slot == 1'(slot)) begin
        word_count[slot] <= '0;
        complete[slot]   <= 1'b0;
        slot_open[slot]  <= !flush;
        slot_gen[slot]   <= !slot_gen[slot];
      end else begin
        word_count[slot] <= word_count_next[slot];
        complete[slot]   <= word_count_next[slot] == 11'd1024;
        if (flush || word_count_next[slot] == 11'd1024) begin
          slot_open[slot] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Memory-reset flush
  // ------------------------------------------------------------------

  // Core reset starts in the flush too, so nothing is sent before every
  // channel reports ready. A channel on the slow clock can drop its ready
  // only after the top has seen the memory reset end, so each channel's ready
  // must have been seen low during a memory-reset flush before it counts.
  assign flush_end = flush && mem_rst_n && (&stat_ch_ready) && (&channel_reset_seen)
                   && !read_active && !order_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush      <= 1'b1;
      desc_flush <= 1'b0;
    end else begin
      if (!mem_rst_n) begin
        flush <= 1'b1;
      end else if (flush_end) begin
        flush <= 1'b0;
      end
      desc_flush <= flush;
    end
  end

  always_ff @(posedge clk) begin
    mem_rst_seen_n <= mem_rst_n;
    if (!rst_n) begin
      channel_reset_seen <= '1;
    end else if (!mem_rst_n && mem_rst_seen_n) begin
      channel_reset_seen <= ~stat_ch_ready;
    end else begin
      channel_reset_seen <= channel_reset_seen | ~stat_ch_ready;
    end
  end

  // ------------------------------------------------------------------
  // Drain
  // ------------------------------------------------------------------

  assign drain_last   = read_active && read_row == 8'd255;
  assign request_free = !read_active || drain_last;
  assign drain_start  = request_free && order_valid && !order_marker && !flush && complete[next_slot];
  assign marker_start = request_free && order_valid && order_marker;
  assign dropped      = order_valid && !order_marker && flush;
  assign order_pop    = drain_start || marker_start || dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active    <= 1'b0;
      read_row       <= '0;
      read_slot      <= 1'b0;
      next_slot      <= 1'b0;
      marker_request <= 1'b0;
      layer_tiles    <= '0;
    end else begin
      read_active    <= drain_start || (read_active && !drain_last);
      read_row       <= drain_start ? 8'd0 : read_row + 8'(read_active);
      marker_request <= marker_start;
      if (drain_start) begin
        read_slot <= next_slot;
      end
      if (flush_end) begin
        next_slot <= 1'b0;
      end else if (drain_start) begin
        next_slot <= !next_slot;
      end
      if (marker_start) begin
        layer_tiles <= '0;
      end else if (drain_start) begin
        layer_tiles <= layer_tiles + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      map_select <= order_cluster[8];
    end
    if (marker_start) begin
      marker_layer <= order_layer;
      marker_tiles <= layer_tiles;
    end
  end

  // Map port, shared with the table window when no drain starts
  assign table_slot = table_req && table_map && !drain_start && !map_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_ce    <= '0;
      map_we    <= 1'b0;
      map_addr  <= '0;
      map_grant <= 1'b0;
    end else if (drain_start) begin
      map_ce    <= order_cluster[8] ? 2'b10 : 2'b01;
      map_we    <= 1'b0;
      map_addr  <= order_cluster[7:0];
      map_grant <= 1'b0;
    end else if (table_slot) begin
      map_ce    <= table_cluster[8] ? 2'b10 : 2'b01;
      map_we    <= table_write;
      map_addr  <= table_cluster[7:0];
      map_grant <= 1'b1;
    end else begin
      map_ce    <= '0;
      map_we    <= 1'b0;
      map_grant <= 1'b0;
    end
  end

  // Table write and read registers
  // The staging row sits with the register file at the other end of the
  // die, so both directions take a register beside the map pair. The write
  // register loads while the request waits for its grant, and the staging
  // row cannot change until the request is done.
  assign table_load = table_req && table_map;

  tile_bank u_table_write (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (table_load),
    .d       (table_wdata),
    .q       (map_wdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_fetch <= 1'b0;
    end else begin
      table_fetch <= map_grant && !map_we;
    end
  end

  always_ff @(posedge clk) begin
    table_upper <= map_ce[1];
  end

  tile_bank u_table_read (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (table_fetch),
    .d       (table_upper ? map_rdata1 : map_rdata0),
    .q       (table_rdata)
  );

  assign flushing = flush;
  assign draining = read_active;

  // ------------------------------------------------------------------
  // Output pipeline
  // ------------------------------------------------------------------

  // Request, SRAM, read register, two pipeline registers and the output
  // register: five core cycles from the read request to the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        tile_stage[stage]  <= 1'b0;
        first_stage[stage] <= 1'b0;
        pos_stage[stage]   <= 1'b0;
        last_stage[stage]  <= 1'b0;
      end
      tile_valid <= 1'b0;
      tile_first <= 1'b0;
      pos_valid  <= 1'b0;
      pos_last   <= 1'b0;
    end else begin
      tile_stage[1]  <= read_active;
      first_stage[1] <= read_active && read_row == 8'd0;
      pos_stage[1]   <= (read_active && read_row == 8'd0) || marker_request;
      last_stage[1]  <= marker_request;
      for (int stage = 2; stage <= 4; stage++) begin
        tile_stage[stage]  <= tile_stage[stage-1];
        first_stage[stage] <= first_stage[stage-1];
        pos_stage[stage]   <= pos_stage[stage-1];
        last_stage[stage]  <= last_stage[stage-1];
      end
      tile_valid <= tile_stage[4];
      tile_first <= first_stage[4];
      pos_valid  <= pos_stage[4];
      pos_last   <= last_stage[4];
    end
  end

  always_ff @(posedge clk) begin
    slot_stage1  <= read_slot;
    map_stage1   <= map_select;
    layer_stage1 <= marker_layer;
    tiles_stage1 <= marker_tiles;
  end

  // Tile rows
  for (genvar pair = 0; pair < 4; pair++) begin : gen_row
    tile_bank u_read (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (tile_stage[1]),
      .d       (slot_stage1 ? tile_rdata[256*(2*pair + 1) +: 256] : tile_rdata[256*(2*pair) +: 256]),
      .q       (row_read[pair])
    );

    tile_bank u_pipe1 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (tile_stage[2]),
      .d       (row_read[pair]),
      .q       (row_pipe1[pair])
    );

    tile_bank u_pipe2 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (tile_stage[3]),
      .d       (row_pipe1[pair]),
      .q       (row_pipe2[pair])
    );

    tile_bank u_out (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (tile_stage[4]),
      .d       (row_pipe2[pair]),
      .q       (tile_data[256*pair +: 256])
    );
  end

  // Position words
  always_comb begin
    if (last_stage[1]) begin
      pos_word = {224'b0, tiles_stage1, 13'b0, layer_stage1};
    end else if (map_stage1) begin
      pos_word = map_rdata1;
    end else begin
      pos_word = map_rdata0;
    end
  end

  tile_bank u_pos_read (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pos_stage[1]),
    .d       (pos_word),
    .q       (pos_read)
  );

  tile_bank u_pos_pipe1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pos_stage[2]),
    .d       (pos_read),
    .q       (pos_pipe1)
  );

  tile_bank u_pos_pipe2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pos_stage[3]),
    .d       (pos_pipe1),
    .q       (pos_pipe2)
  );

  tile_bank u_pos_out (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pos_stage[4]),
    .d       (pos_pipe2),
    .q       (pos_data)
  );

endmodule
