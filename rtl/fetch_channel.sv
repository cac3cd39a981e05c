// ============================================================================
// fetch_channel.sv : fetch channel partition, AXI stripe reader
// ============================================================================

module fetch_channel #(
  parameter int TRACKER_ENTRIES = 128
) (
  input  logic         core_clk,
  input  logic         ch_clk,
  input  logic         core_rst_n,
  input  logic         mem_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [31:0]  desc_addr,
  input  logic         desc_flush,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic         wr_slot,
  output logic [6:0]   wr_row,
  output logic [255:0] wr_data,

  input  logic [1:0]   slot_open,
  input  logic [1:0]   slot_gen,

  output logic         stat_ch_ready,
  output logic         stat_resp_err,
  output logic         stat_last_err
);

  // --------------------------------------------------------------------------
  // Fixed burst shape and scan
  // --------------------------------------------------------------------------

  assign axi_arlen   = 8'd3;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'd1;

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic channel_rst_n;
  logic channel_core_rst_n;
  logic stop;

  // core_rst_n and desc_flush come from registers at the top and act at the
  // edge that samples them, so desc_ready and wr_valid fall a cycle after
  // either is asserted.

  reset_sync u_mem_reset_sync (
    .clk       (ch_clk),
    .rst_in_n  (mem_rst_n),
    .test_mode (test_mode),
    .rst_out_n (channel_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (ch_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (channel_core_rst_n)
  );

  assign stop = ~channel_core_rst_n;

  // --------------------------------------------------------------------------
  // Descriptor path (core_clk to ch_clk)
  // --------------------------------------------------------------------------

  logic        queue_valid;
  logic        queue_ready;
  logic [21:0] queue_data;
  logic        desc_fifo_hold;
  logic        desc_fifo_valid;
  logic        desc_fifo_pop;
  logic [21:0] desc_fifo_data;
  logic        beat_fifo_hold;
  logic        channel_ready;

  assign channel_ready = ~desc_fifo_hold & ~beat_fifo_hold;

  fetch_desc_queue u_desc_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .flush         (desc_flush),
    .channel_ready (channel_ready),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_stripe   (desc_addr[31:12]),
    .fifo_valid    (queue_valid),
    .fifo_ready    (queue_ready),
    .fifo_data     (queue_data)
  );

  gray_fifo #(
    .WIDTH      (22),
    .ADDR_WIDTH (2)
  ) u_desc_fifo (
    .test_enable (scan_en),
    .wr_clk      (core_clk),
    .wr_rst_n    (core_rst_n),
    .wr_valid    (queue_valid),
    .wr_ready    (queue_ready),
    .wr_data     (queue_data),
    .wr_level    (),
    .wr_hold     (desc_fifo_hold),
    .rd_clk      (ch_clk),
    .rd_rst_n    (channel_rst_n),
    .rd_valid    (desc_fifo_valid),
    .rd_ready    (desc_fifo_pop),
    .rd_data     (desc_fifo_data),
    .rd_hold     ()
  );

  // --------------------------------------------------------------------------
  // Address issue and tracker (ch_clk)
  // --------------------------------------------------------------------------

  logic       tracker_full;
  logic       tracker_outstanding;
  logic       reserve;
  logic       allocate;
  logic [5:0] allocate_burst;
  logic [1:0] allocate_sequence;
  logic       allocate_discard;
  logic       release_head;
  logic [5:0] head_burst;
  logic [1:0] head_sequence;
  logic       head_discard;

  fetch_walker u_walker (
    .clk               (ch_clk),
    .rst_n             (channel_rst_n),
    .stop              (stop),
    .desc_valid        (desc_fifo_valid),
    .desc_pop          (desc_fifo_pop),
    .desc_data         (desc_fifo_data),
    .tracker_full      (tracker_full),
    .tracker_release   (release_head),
    .reserve           (reserve),
    .allocate          (allocate),
    .allocate_burst    (allocate_burst),
    .allocate_sequence (allocate_sequence),
    .allocate_discard  (allocate_discard),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr)
  );

  fetch_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk               (ch_clk),
    .rst_n             (channel_rst_n),
    .stop              (stop),
    .reserve           (reserve),
    .allocate          (allocate),
    .allocate_burst    (allocate_burst),
    .allocate_sequence (allocate_sequence),
    .allocate_discard  (allocate_discard),
    .release_head      (release_head),
    .full              (tracker_full),
    .outstanding       (tracker_outstanding),
    .head_burst        (head_burst),
    .head_sequence     (head_sequence),
    .head_discard      (head_discard)
  );

  // --------------------------------------------------------------------------
  // Read data path (ch_clk to core_clk)
  // --------------------------------------------------------------------------

  logic         beat_write_valid;
  logic [139:0] beat_write_data;
  logic [4:0]   beat_level;
  logic         beat_read_valid;
  logic         beat_read_ready;
  logic [139:0] beat_read_data;
  logic         beat_write_hold;

  fetch_rpath #(
    .FIFO_DEPTH  (16),
    .LEVEL_WIDTH (5)
  ) u_rpath (
    .clk                 (ch_clk),
    .rst_n               (channel_rst_n),
    .stop                (stop),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .tracker_outstanding (tracker_outstanding),
    .head_burst          (head_burst),
    .head_sequence       (head_sequence),
    .head_discard        (head_discard),
    .release_head        (release_head),
    .fifo_valid          (beat_write_valid),
    .fifo_data           (beat_write_data),
    .fifo_level          (beat_level),
    .fifo_hold           (beat_write_hold)
  );

  gray_fifo #(
    .WIDTH      (140),
    .ADDR_WIDTH (4)
  ) u_beat_fifo (
    .test_enable (scan_en),
    .wr_clk      (ch_clk),
    .wr_rst_n    (channel_rst_n),
    .wr_valid    (beat_write_valid),
    .wr_ready    (),
    .wr_data     (beat_write_data),
    .wr_level    (beat_level),
    .wr_hold     (beat_write_hold),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n),
    .rd_valid    (beat_read_valid),
    .rd_ready    (beat_read_ready),
    .rd_data     (beat_read_data),
    .rd_hold     (beat_fifo_hold)
  );

  // --------------------------------------------------------------------------
  // Packer and tile write port (core_clk)
  // --------------------------------------------------------------------------

  fetch_packer u_packer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .flush         (desc_flush),
    .test_enable   (scan_en),
    .fifo_valid    (beat_read_valid),
    .fifo_ready    (beat_read_ready),
    .fifo_data     (beat_read_data),
    .slot_open     (slot_open),
    .slot_gen      (slot_gen),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_slot       (wr_slot),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .stat_resp_err (stat_resp_err),
    .stat_last_err (stat_last_err)
  );

  always_ff @(posedge core_clk) begin
    stat_ch_ready <= core_rst_n & channel_ready;
  end

endmodule
