// ============================================================================
// cfe_top.sv : cluster predictor and fetch engine, top level
// ============================================================================

module cfe_top (
  // Clocks, resets and test
  input  logic          core_clk,
  input  logic          mem_hi_clk,
  input  logic          mem_lo_clk,
  input  logic          apb_clk,
  input  logic          scan_clk,
  input  logic          core_rst_n,
  input  logic          mem_rst_n,
  input  logic          apb_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out,

  // AXI read, channel i at [W*i +: W]
  output logic [7:0]    axi_arvalid,
  input  logic [7:0]    axi_arready,
  output logic [255:0]  axi_araddr,
  output logic [63:0]   axi_arlen,
  output logic [23:0]   axi_arsize,
  output logic [15:0]   axi_arburst,
  input  logic [7:0]    axi_rvalid,
  output logic [7:0]    axi_rready,
  input  logic [1023:0] axi_rdata,
  input  logic [15:0]   axi_rresp,
  input  logic [7:0]    axi_rlast,
  input  logic [7:0]    rate_lo,
  output logic [7:0]    rate_ack,

  // Dense engine
  input  logic [255:0]  code_data,
  input  logic [2:0]    code_layer,
  input  logic          code_valid,
  output logic          code_ready,
  output logic [1023:0] tile_data,
  output logic          tile_valid,
  output logic          tile_first,
  output logic [255:0]  pos_data,
  output logic          pos_valid,
  output logic          pos_last,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  // Clocks and resets
  logic          core_root_clk;
  logic          apb_root_clk;
  logic          core_sync_n;
  logic          apb_sync_n;
  logic          mem_core_sync_n;
  logic [7:0]    ch_clk;

  // Register block
  logic          bridge_req;
  logic          bridge_write;
  logic [9:0]    bridge_addr;
  logic [31:0]   bridge_wdata;
  logic          bridge_ack;
  logic [31:0]   bridge_rdata;
  logic          bridge_slverr;
  logic [255:0]  layer_threshold;
  logic [79:0]   layer_budget;
  logic [71:0]   layer_first;
  logic [79:0]   layer_count;
  logic [159:0]  layer_base;
  logic          table_req;
  logic          table_write;
  logic          table_map;
  logic [8:0]    table_cluster;
  logic [255:0]  table_wdata;
  logic          pred_grant;
  logic          map_grant;
  logic [255:0]  pred_table_rdata;
  logic [255:0]  map_table_rdata;

  // Scorer and selector
  logic [1:0]    pred_ce;
  logic          pred_we;
  logic [7:0]    pred_addr;
  logic [255:0]  pred_rdata0;
  logic [255:0]  pred_rdata1;
  logic          context_push;
  logic [31:0]   context_threshold;
  logic [9:0]    context_budget;
  logic [8:0]    context_first;
  logic [19:0]   context_base;
  logic [2:0]    context_layer;
  logic          context_ready;
  logic          score_valid;
  logic          score_end;
  logic [8:0]    score_cluster;
  logic [20:0]   score_value;
  logic [1:0]    credit_return;
  logic          order_valid;
  logic          order_marker;
  logic [8:0]    order_cluster;
  logic [2:0]    order_layer;
  logic          order_pop;
  logic          scoring;
  logic          selected;

  // Tile buffer
  logic [1:0]    map_ce;
  logic          map_we;
  logic [7:0]    map_addr;
  logic [255:0]  map_wdata;
  logic [255:0]  map_rdata0;
  logic [255:0]  map_rdata1;
  logic [7:0]    tile_ce;
  logic [7:0]    tile_we;
  logic [63:0]   tile_addr;
  logic [1023:0] tile_wdata;
  logic [2047:0] tile_rdata;
  logic          flushing;
  logic          draining;
  logic          dropped;

  // Partitions
  logic          desc_valid;
  logic [31:0]   desc_addr;
  logic          desc_flush;
  logic [7:0]    desc_ready;
  logic [7:0]    wr_valid;
  logic [7:0]    wr_ready;
  logic [7:0]    wr_slot;
  logic [55:0]   wr_row;
  logic [2047:0] wr_data;
  logic [1:0]    slot_open;
  logic [1:0]    slot_gen;
  logic [7:0]    stat_ch_ready;
  logic [7:0]    stat_resp_err;
  logic [7:0]    stat_last_err;
  logic [15:0]   channel_scan_out;

  // ------------------------------------------------------------------
  // Clock roots and reset synchronizers
  // ------------------------------------------------------------------

  clock_test_mux u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_root_clk)
  );

  clock_test_mux u_apb_clk_mux (
    .clk       (apb_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_root_clk)
  );

  reset_sync u_core_reset (
    .clk       (core_root_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_root_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_sync_n)
  );

  reset_sync u_mem_reset (
    .clk       (core_root_clk),
    .rst_in_n  (mem_rst_n),
    .test_mode (test_mode),
    .rst_out_n (mem_core_sync_n)
  );

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  apb_bridge u_apb_bridge (
    .apb_clk     (apb_root_clk),
    .rst_n       (apb_sync_n),
    .core_rst_n  (core_sync_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (bridge_req),
    .req_write   (bridge_write),
    .req_addr    (bridge_addr),
    .req_wdata   (bridge_wdata),
    .ack         (bridge_ack),
    .ack_rdata   (bridge_rdata),
    .ack_slverr  (bridge_slverr)
  );

  cfe_regs u_regs (
    .clk             (core_root_clk),
    .rst_n           (core_sync_n),
    .scan_en         (scan_en),
    .req             (bridge_req),
    .req_write       (bridge_write),
    .req_addr        (bridge_addr),
    .req_wdata       (bridge_wdata),
    .ack             (bridge_ack),
    .ack_rdata       (bridge_rdata),
    .ack_slverr      (bridge_slverr),
    .layer_threshold (layer_threshold),
    .layer_budget    (layer_budget),
    .layer_first     (layer_first),
    .layer_count     (layer_count),
    .layer_base      (layer_base),
    .table_req       (table_req),
    .table_write     (table_write),
    .table_map       (table_map),
    .table_cluster   (table_cluster),
    .table_wdata     (table_wdata),
    .pred_grant      (pred_grant),
    .map_grant       (map_grant),
    .pred_rdata      (pred_table_rdata),
    .map_rdata       (map_table_rdata),
    .scoring         (scoring),
    .flushing        (flushing),
    .draining        (draining),
    .dropped         (dropped),
    .selected        (selected),
    .tile_sent       (tile_first),
    .marker_sent     (pos_last),
    .stat_resp_err   (stat_resp_err),
    .stat_last_err   (stat_last_err)
  );

  // ------------------------------------------------------------------
  // Scoring and selection
  // ------------------------------------------------------------------

  scorer u_scorer (
    .clk               (core_root_clk),
    .rst_n             (core_sync_n),
    .scan_en           (scan_en),
    .code_data         (code_data),
    .code_layer        (code_layer),
    .code_valid        (code_valid),
    .code_ready        (code_ready),
    .layer_threshold   (layer_threshold),
    .layer_budget      (layer_budget),
    .layer_first       (layer_first),
    .layer_count       (layer_count),
    .layer_base        (layer_base),
    .pred_ce           (pred_ce),
    .pred_we           (pred_we),
    .pred_addr         (pred_addr),
    .pred_rdata0       (pred_rdata0),
    .pred_rdata1       (pred_rdata1),
    .table_req         (table_req),
    .table_write       (table_write),
    .table_map         (table_map),
    .table_cluster     (table_cluster),
    .table_grant       (pred_grant),
    .table_rdata       (pred_table_rdata),
    .context_push      (context_push),
    .context_threshold (context_threshold),
    .context_budget    (context_budget),
    .context_first     (context_first),
    .context_base      (context_base),
    .context_layer     (context_layer),
    .context_ready     (context_ready),
    .score_valid       (score_valid),
    .score_end         (score_end),
    .score_cluster     (score_cluster),
    .score_value       (score_value),
    .credit_return     (credit_return),
    .scoring           (scoring)
  );

  selector u_selector (
    .clk               (core_root_clk),
    .rst_n             (core_sync_n),
    .context_push      (context_push),
    .context_threshold (context_threshold),
    .context_budget    (context_budget),
    .context_first     (context_first),
    .context_base      (context_base),
    .context_layer     (context_layer),
    .context_ready     (context_ready),
    .score_valid       (score_valid),
    .score_end         (score_end),
    .score_cluster     (score_cluster),
    .score_value       (score_value),
    .credit_return     (credit_return),
    .desc_ready        (desc_ready),
    .desc_valid        (desc_valid),
    .desc_addr         (desc_addr),
    .flush             (flushing),
    .order_valid       (order_valid),
    .order_marker      (order_marker),
    .order_cluster     (order_cluster),
    .order_layer       (order_layer),
    .order_pop         (order_pop),
    .selected          (selected)
  );

  // ------------------------------------------------------------------
  // Tile buffer
  // ------------------------------------------------------------------

  tile_buffer u_tile_buffer (
    .clk           (core_root_clk),
    .rst_n         (core_sync_n),
    .scan_en       (scan_en),
    .mem_rst_n     (mem_core_sync_n),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .slot_open     (slot_open),
    .slot_gen      (slot_gen),
    .desc_flush    (desc_flush),
    .stat_ch_ready (stat_ch_ready),
    .order_valid   (order_valid),
    .order_marker  (order_marker),
    .order_cluster (order_cluster),
    .order_layer   (order_layer),
    .order_pop     (order_pop),
    .tile_ce       (tile_ce),
    .tile_we       (tile_we),
    .tile_addr     (tile_addr),
    .tile_wdata    (tile_wdata),
    .tile_rdata    (tile_rdata),
    .map_ce        (map_ce),
    .map_we        (map_we),
    .map_addr      (map_addr),
    .map_wdata     (map_wdata),
    .map_rdata0    (map_rdata0),
    .map_rdata1    (map_rdata1),
    .table_req     (table_req),
    .table_write   (table_write),
    .table_map     (table_map),
    .table_cluster (table_cluster),
    .table_wdata   (table_wdata),
    .map_grant     (map_grant),
    .table_rdata   (map_table_rdata),
    .tile_data     (tile_data),
    .tile_valid    (tile_valid),
    .tile_first    (tile_first),
    .pos_data      (pos_data),
    .pos_valid     (pos_valid),
    .pos_last      (pos_last),
    .flushing      (flushing),
    .draining      (draining),
    .dropped       (dropped)
  );

  // ------------------------------------------------------------------
  // Predictor and map SRAMs
  // ------------------------------------------------------------------

  sram_256x256 u_pred_sram0 (
    .clk   (core_root_clk),
    .ce    (pred_ce[0]),
    .we    (pred_we),
    .addr  (pred_addr),
    .wdata (table_wdata),
    .rdata (pred_rdata0)
  );

  sram_256x256 u_pred_sram1 (
    .clk   (core_root_clk),
    .ce    (pred_ce[1]),
    .we    (pred_we),
    .addr  (pred_addr),
    .wdata (table_wdata),
    .rdata (pred_rdata1)
  );

  sram_256x256 u_map_sram0 (
    .clk   (core_root_clk),
    .ce    (map_ce[0]),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (map_rdata0)
  );

  sram_256x256 u_map_sram1 (
    .clk   (core_root_clk),
    .ce    (map_ce[1]),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (map_rdata1)
  );

  // ------------------------------------------------------------------
  // Tile SRAMs, pair k slot s
  // ------------------------------------------------------------------

  sram_256x256 u_tile_sram_p0_s0 (
    .clk   (core_root_clk),
    .ce    (tile_ce[0]),
    .we    (tile_we[0]),
    .addr  (tile_addr[7:0]),
    .wdata (tile_wdata[255:0]),
    .rdata (tile_rdata[255:0])
  );

  sram_256x256 u_tile_sram_p0_s1 (
    .clk   (core_root_clk),
    .ce    (tile_ce[1]),
    .we    (tile_we[1]),
    .addr  (tile_addr[15:8]),
    .wdata (tile_wdata[255:0]),
    .rdata (tile_rdata[511:256])
  );

  sram_256x256 u_tile_sram_p1_s0 (
    .clk   (core_root_clk),
    .ce    (tile_ce[2]),
    .we    (tile_we[2]),
    .addr  (tile_addr[23:16]),
    .wdata (tile_wdata[511:256]),
    .rdata (tile_rdata[767:512])
  );

  sram_256x256 u_tile_sram_p1_s1 (
    .clk   (core_root_clk),
    .ce    (tile_ce[3]),
    .we    (tile_we[3]),
    .addr  (tile_addr[31:24]),
    .wdata (tile_wdata[511:256]),
    .rdata (tile_rdata[1023:768])
  );

  sram_256x256 u_tile_sram_p2_s0 (
    .clk   (core_root_clk),
    .ce    (tile_ce[4]),
    .we    (tile_we[4]),
    .addr  (tile_addr[39:32]),
    .wdata (tile_wdata[767:512]),
    .rdata (tile_rdata[1279:1024])
  );

  sram_256x256 u_tile_sram_p2_s1 (
    .clk   (core_root_clk),
    .ce    (tile_ce[5]),
    .we    (tile_we[5]),
    .addr  (tile_addr[47:40]),
    .wdata (tile_wdata[767:512]),
    .rdata (tile_rdata[1535:1280])
  );

  sram_256x256 u_tile_sram_p3_s0 (
    .clk   (core_root_clk),
    .ce    (tile_ce[6]),
    .we    (tile_we[6]),
    .addr  (tile_addr[55:48]),
    .wdata (tile_wdata[1023:768]),
    .rdata (tile_rdata[1791:1536])
  );

  sram_256x256 u_tile_sram_p3_s1 (
    .clk   (core_root_clk),
    .ce    (tile_ce[7]),
    .we    (tile_we[7]),
    .addr  (tile_addr[63:56]),
    .wdata (tile_wdata[1023:768]),
    .rdata (tile_rdata[2047:1792])
  );

  // ------------------------------------------------------------------
  // Channel clock switches
  // ------------------------------------------------------------------

  channel_clock_switch u_switch0 (
    .mem_hi_clk (mem_hi_clk),
    .mem_lo_clk (mem_lo_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rate_lo    (rate_lo[0]),
    .ch_clk     (ch_clk[0]),
    .rate_ack   (rate_ack[0])
  );

  channel_clock_switch u_switch1 (
    .mem_hi_clk (mem_hi_clk),
    .mem_lo_clk (mem_lo_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rate_lo    (rate_lo[1]),
    .ch_clk     (ch_clk[1]),
    .rate_ack   (rate_ack[1])
  );

  channel_clock_switch u_switch2 (
    .mem_hi_clk (mem_hi_clk),
    .mem_lo_clk (mem_lo_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rate_lo    (rate_lo[2]),
    .ch_clk     (ch_clk[2]),
    .rate_ack   (rate_ack[2])
  );

  channel_clock_switch u_switch3 (
    .mem_hi_clk (mem_hi_clk),
    .mem_lo_clk (mem_lo_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rate_lo    (rate_lo[3]),
    .ch_clk     (ch_clk[3]),
    .rate_ack   (rate_ack[3])
  );

  channel_clock_switch u_switch4 (
    .mem_hi_clk (mem_hi_clk),
    .mem_lo_clk (mem_lo_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rate_lo    (rate_lo[4]),
    .ch_clk     (ch_clk[4]),
    .rate_ack   (rate_ack[4])
  );

  channel_clock_switch u_switch5 (
    .mem_hi_clk (mem_hi_clk),
    .mem_lo_clk (mem_lo_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rate_lo    (rate_lo[5]),
    .ch_clk     (ch_clk[5]),
    .rate_ack   (rate_ack[5])
  );

  channel_clock_switch u_switch6 (
    .mem_hi_clk (mem_hi_clk),
    .mem_lo_clk (mem_lo_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rate_lo    (rate_lo[6]),
    .ch_clk     (ch_clk[6]),
    .rate_ack   (rate_ack[6])
  );

  channel_clock_switch u_switch7 (
    .mem_hi_clk (mem_hi_clk),
    .mem_lo_clk (mem_lo_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rate_lo    (rate_lo[7]),
    .ch_clk     (ch_clk[7]),
    .rate_ack   (rate_ack[7])
  );

  // ------------------------------------------------------------------
  // Fixed burst fields
  // ------------------------------------------------------------------

  // Every burst is four beats of 16 bytes, 64-byte aligned. The fields are
  // tied here rather than taken from the partitions, whose timing views give
  // constant outputs no arc, so that each top port has a defined source.
  logic [255:0] channel_araddr;

  for (genvar channel = 0; channel < 8; channel++) begin : g_burst
    assign axi_araddr[32*channel +: 32] = {channel_araddr[32*channel+6 +: 26], 6'b0};
    assign axi_arlen[8*channel +: 8]    = 8'd3;
    assign axi_arsize[3*channel +: 3]   = 3'd4;
    assign axi_arburst[2*channel +: 2]  = 2'b01;
  end

  // ------------------------------------------------------------------
  // Fetch channels
  // ------------------------------------------------------------------

  fetch_channel u_channel0 (
    .core_clk      (core_root_clk),
    .ch_clk        (ch_clk[0]),
    .core_rst_n    (core_sync_n),
    .mem_rst_n     (mem_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (channel_scan_out[1:0]),
    .axi_arvalid   (axi_arvalid[0]),
    .axi_arready   (axi_arready[0]),
    .axi_araddr    (channel_araddr[31:0]),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (axi_rvalid[0]),
    .axi_rready    (axi_rready[0]),
    .axi_rdata     (axi_rdata[127:0]),
    .axi_rresp     (axi_rresp[1:0]),
    .axi_rlast     (axi_rlast[0]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready[0]),
    .desc_addr     (desc_addr),
    .desc_flush    (desc_flush),
    .wr_valid      (wr_valid[0]),
    .wr_ready      (wr_ready[0]),
    .wr_slot       (wr_slot[0]),
    .wr_row        (wr_row[6:0]),
    .wr_data       (wr_data[255:0]),
    .slot_open     (slot_open),
    .slot_gen      (slot_gen),
    .stat_ch_ready (stat_ch_ready[0]),
    .stat_resp_err (stat_resp_err[0]),
    .stat_last_err (stat_last_err[0])
  );

  fetch_channel u_channel1 (
    .core_clk      (core_root_clk),
    .ch_clk        (ch_clk[1]),
    .core_rst_n    (core_sync_n),
    .mem_rst_n     (mem_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (channel_scan_out[3:2]),
    .axi_arvalid   (axi_arvalid[1]),
    .axi_arready   (axi_arready[1]),
    .axi_araddr    (channel_araddr[63:32]),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (axi_rvalid[1]),
    .axi_rready    (axi_rready[1]),
    .axi_rdata     (axi_rdata[255:128]),
    .axi_rresp     (axi_rresp[3:2]),
    .axi_rlast     (axi_rlast[1]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready[1]),
    .desc_addr     (desc_addr),
    .desc_flush    (desc_flush),
    .wr_valid      (wr_valid[1]),
    .wr_ready      (wr_ready[1]),
    .wr_slot       (wr_slot[1]),
    .wr_row        (wr_row[13:7]),
    .wr_data       (wr_data[511:256]),
    .slot_open     (slot_open),
    .slot_gen      (slot_gen),
    .stat_ch_ready (stat_ch_ready[1]),
    .stat_resp_err (stat_resp_err[1]),
    .stat_last_err (stat_last_err[1])
  );

  fetch_channel u_channel2 (
    .core_clk      (core_root_clk),
    .ch_clk        (ch_clk[2]),
    .core_rst_n    (core_sync_n),
    .mem_rst_n     (mem_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (channel_scan_out[5:4]),
    .axi_arvalid   (axi_arvalid[2]),
    .axi_arready   (axi_arready[2]),
    .axi_araddr    (channel_araddr[95:64]),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (axi_rvalid[2]),
    .axi_rready    (axi_rready[2]),
    .axi_rdata     (axi_rdata[383:256]),
    .axi_rresp     (axi_rresp[5:4]),
    .axi_rlast     (axi_rlast[2]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready[2]),
    .desc_addr     (desc_addr),
    .desc_flush    (desc_flush),
    .wr_valid      (wr_valid[2]),
    .wr_ready      (wr_ready[2]),
    .wr_slot       (wr_slot[2]),
    .wr_row        (wr_row[20:14]),
    .wr_data       (wr_data[767:512]),
    .slot_open     (slot_open),
    .slot_gen      (slot_gen),
    .stat_ch_ready (stat_ch_ready[2]),
    .stat_resp_err (stat_resp_err[2]),
    .stat_last_err (stat_last_err[2])
  );

  fetch_channel u_channel3 (
    .core_clk      (core_root_clk),
    .ch_clk        (ch_clk[3]),
    .core_rst_n    (core_sync_n),
    .mem_rst_n     (mem_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (channel_scan_out[7:6]),
    .axi_arvalid   (axi_arvalid[3]),
    .axi_arready   (axi_arready[3]),
    .axi_araddr    (channel_araddr[127:96]),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (axi_rvalid[3]),
    .axi_rready    (axi_rready[3]),
    .axi_rdata     (axi_rdata[511:384]),
    .axi_rresp     (axi_rresp[7:6]),
    .axi_rlast     (axi_rlast[3]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready[3]),
    .desc_addr     (desc_addr),
    .desc_flush    (desc_flush),
    .wr_valid      (wr_valid[3]),
    .wr_ready      (wr_ready[3]),
    .wr_slot       (wr_slot[3]),
    .wr_row        (wr_row[27:21]),
    .wr_data       (wr_data[1023:768]),
    .slot_open     (slot_open),
    .slot_gen      (slot_gen),
    .stat_ch_ready (stat_ch_ready[3]),
    .stat_resp_err (stat_resp_err[3]),
    .stat_last_err (stat_last_err[3])
  );

  fetch_channel u_channel4 (
    .core_clk      (core_root_clk),
    .ch_clk        (ch_clk[4]),
    .core_rst_n    (core_sync_n),
    .mem_rst_n     (mem_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (channel_scan_out[9:8]),
    .axi_arvalid   (axi_arvalid[4]),
    .axi_arready   (axi_arready[4]),
    .axi_araddr    (channel_araddr[159:128]),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (axi_rvalid[4]),
    .axi_rready    (axi_rready[4]),
    .axi_rdata     (axi_rdata[639:512]),
    .axi_rresp     (axi_rresp[9:8]),
    .axi_rlast     (axi_rlast[4]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready[4]),
    .desc_addr     (desc_addr),
    .desc_flush    (desc_flush),
    .wr_valid      (wr_valid[4]),
    .wr_ready      (wr_ready[4]),
    .wr_slot       (wr_slot[4]),
    .wr_row        (wr_row[34:28]),
    .wr_data       (wr_data[1279:1024]),
    .slot_open     (slot_open),
    .slot_gen      (slot_gen),
    .stat_ch_ready (stat_ch_ready[4]),
    .stat_resp_err (stat_resp_err[4]),
    .stat_last_err (stat_last_err[4])
  );

  fetch_channel u_channel5 (
    .core_clk      (core_root_clk),
    .ch_clk        (ch_clk[5]),
    .core_rst_n    (core_sync_n),
    .mem_rst_n     (mem_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (channel_scan_out[11:10]),
    .axi_arvalid   (axi_arvalid[5]),
    .axi_arready   (axi_arready[5]),
    .axi_araddr    (channel_araddr[191:160]),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (axi_rvalid[5]),
    .axi_rready    (axi_rready[5]),
    .axi_rdata     (axi_rdata[767:640]),
    .axi_rresp     (axi_rresp[11:10]),
    .axi_rlast     (axi_rlast[5]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready[5]),
    .desc_addr     (desc_addr),
    .desc_flush    (desc_flush),
    .wr_valid      (wr_valid[5]),
    .wr_ready      (wr_ready[5]),
    .wr_slot       (wr_slot[5]),
    .wr_row        (wr_row[41:35]),
    .wr_data       (wr_data[1535:1280]),
    .slot_open     (slot_open),
    .slot_gen      (slot_gen),
    .stat_ch_ready (stat_ch_ready[5]),
    .stat_resp_err (stat_resp_err[5]),
    .stat_last_err (stat_last_err[5])
  );

  fetch_channel u_channel6 (
    .core_clk      (core_root_clk),
    .ch_clk        (ch_clk[6]),
    .core_rst_n    (core_sync_n),
    .mem_rst_n     (mem_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (channel_scan_out[13:12]),
    .axi_arvalid   (axi_arvalid[6]),
    .axi_arready   (axi_arready[6]),
    .axi_araddr    (channel_araddr[223:192]),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (axi_rvalid[6]),
    .axi_rready    (axi_rready[6]),
    .axi_rdata     (axi_rdata[895:768]),
    .axi_rresp     (axi_rresp[13:12]),
    .axi_rlast     (axi_rlast[6]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready[6]),
    .desc_addr     (desc_addr),
    .desc_flush    (desc_flush),
    .wr_valid      (wr_valid[6]),
    .wr_ready      (wr_ready[6]),
    .wr_slot       (wr_slot[6]),
    .wr_row        (wr_row[48:42]),
    .wr_data       (wr_data[1791:1536]),
    .slot_open     (slot_open),
    .slot_gen      (slot_gen),
    .stat_ch_ready (stat_ch_ready[6]),
    .stat_resp_err (stat_resp_err[6]),
    .stat_last_err (stat_last_err[6])
  );

  fetch_channel u_channel7 (
    .core_clk      (core_root_clk),
    .ch_clk        (ch_clk[7]),
    .core_rst_n    (core_sync_n),
    .mem_rst_n     (mem_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (channel_scan_out[15:14]),
    .axi_arvalid   (axi_arvalid[7]),
    .axi_arready   (axi_arready[7]),
    .axi_araddr    (channel_araddr[255:224]),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (axi_rvalid[7]),
    .axi_rready    (axi_rready[7]),
    .axi_rdata     (axi_rdata[1023:896]),
    .axi_rresp     (axi_rresp[15:14]),
    .axi_rlast     (axi_rlast[7]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready[7]),
    .desc_addr     (desc_addr),
    .desc_flush    (desc_flush),
    .wr_valid      (wr_valid[7]),
    .wr_ready      (wr_ready[7]),
    .wr_slot       (wr_slot[7]),
    .wr_row        (wr_row[55:49]),
    .wr_data       (wr_data[2047:1792]),
    .slot_open     (slot_open),
    .slot_gen      (slot_gen),
    .stat_ch_ready (stat_ch_ready[7]),
    .stat_resp_err (stat_resp_err[7]),
    .stat_last_err (stat_last_err[7])
  );

  // ------------------------------------------------------------------
  // Scan outputs
  // ------------------------------------------------------------------

  // The top's own four chains are stitched in the layout. Every output is
  // held at 0 outside shift.
  assign scan_out = {4'b0, channel_scan_out & {16{scan_en}}};

endmodule
