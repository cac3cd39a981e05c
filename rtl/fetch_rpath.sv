// ============================================================================
// fetch_rpath.sv : read data capture, beat count and response checks
// ============================================================================

module fetch_rpath #(
  parameter int FIFO_DEPTH = 16,
  parameter int LEVEL_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stop,

  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [127:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  input  logic                   tracker_outstanding,
  input  logic [5:0]             head_burst,
  input  logic [1:0]             head_sequence,
  input  logic                   head_discard,
  output logic                   release_head,

  output logic                   fifo_valid,
  output logic [139:0]           fifo_data,
  input  logic [LEVEL_WIDTH-1:0] fifo_level,
  input  logic                   fifo_hold
);

  // --------------------------------------------------------------------------
  // Handshake and burst destination
  // --------------------------------------------------------------------------

  logic       handshake;
  logic [1:0] beat_count;
  logic [5:0] burst;
  logic [1:0] burst_sequence;
  logic       burst_discard;

  assign handshake    = axi_rvalid & axi_rready;
  assign release_head = handshake & (beat_count == 2'd0) & tracker_outstanding;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      beat_count <= 2'd0;
    end else if (handshake) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  // The tracker entry is freed at the first beat, so the burst's destination
  // is kept here for the other three.
  always_ff @(posedge clk) begin
    if (release_head) begin
      burst          <= head_burst;
      burst_sequence <= head_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      burst_discard <= 1'b0;
    end else if (release_head) begin
      burst_discard <= head_discard | stop;
    end else if (stop) begin
      burst_discard <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_error;
  logic         beat_last;
  logic [1:0]   beat_index;

  always_ff @(posedge clk) begin
    beat_valid <= handshake & rst_n;
    beat_data  <= axi_rdata;
    beat_error <= axi_rresp[1];
    beat_last  <= axi_rlast;
    beat_index <= beat_count;
  end

  // --------------------------------------------------------------------------
  // RLAST check, one count per burst at its fourth beat
  // --------------------------------------------------------------------------

  logic early_last;
  logic last_error;
  logic fourth_beat;

  assign fourth_beat = beat_index == 2'd3;
  assign last_error  = fourth_beat & (early_last | ~beat_last);

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      early_last <= 1'b0;
    end else if (beat_valid) begin
      early_last <= ~fourth_beat & (early_last | beat_last);
    end
  end

  // --------------------------------------------------------------------------
  // Beat FIFO write and RREADY
  // --------------------------------------------------------------------------

  // While the FIFO is held by a reset handshake every beat belongs to a burst
  // issued before a reset, so it is accepted and dropped.
  assign fifo_valid = beat_valid & ~burst_discard;
  assign fifo_data  = {beat_error, last_error, burst_sequence, burst, beat_index, beat_data};

  // Three places are kept for the beat in the register, the one that may be
  // accepted now and the one that the next RREADY admits.
  always_ff @(posedge clk) begin
    axi_rready <= rst_n & (fifo_hold | (fifo_level <= LEVEL_WIDTH'(FIFO_DEPTH - 3)));
  end

endmodule
