// ============================================================================
// fetch_packer.sv : beat pairing into tile words and slot check
// ============================================================================

module fetch_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         test_enable,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [139:0] fifo_data,

  input  logic [1:0]   slot_open,
  input  logic [1:0]   slot_gen,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic         wr_slot,
  output logic [6:0]   wr_row,
  output logic [255:0] wr_data,

  output logic         stat_resp_err,
  output logic         stat_last_err
);

  // --------------------------------------------------------------------------
  // Slot state from the tile buffer
  // --------------------------------------------------------------------------

  logic [1:0] open_q;
  logic [1:0] generation_q;

  always_ff @(posedge clk) begin
    open_q       <= slot_open;
    generation_q <= slot_gen;
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic [139:0] beat;
  logic [127:0] beat_data;
  logic [1:0]   beat_index;
  logic [5:0]   beat_burst;
  logic [1:0]   beat_sequence;
  logic         beat_last_error;
  logic         beat_resp_error;
  logic         beat_clk;

  assign beat_data       = beat[127:0];
  assign beat_index      = beat[129:128];
  assign beat_burst      = beat[135:130];
  assign beat_sequence   = beat[137:136];
  assign beat_last_error = beat[138];
  assign beat_resp_error = beat[139];

  logic high_half;
  logic slot_ok;
  logic word_free;
  logic consume;
  logic load_low;
  logic load_word;

  assign high_half  = beat_index[0];
  assign slot_ok    = open_q[beat_sequence[0]] & (generation_q[beat_sequence[0]] == beat_sequence[1]);
  assign word_free  = ~wr_valid | wr_ready;
  assign load_low   = beat_valid & ~flush & ~high_half;
  assign load_word  = beat_valid & ~flush & high_half & word_free & slot_ok;
  assign consume    = load_low | load_word | (beat_valid & flush);
  assign fifo_ready = ~beat_valid | consume;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= (fifo_valid & fifo_ready) | (beat_valid & ~consume);
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fifo_valid & fifo_ready),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= fifo_data;
  end

  // --------------------------------------------------------------------------
  // Holding register and tile word
  // --------------------------------------------------------------------------

  logic [127:0] low_half;
  logic         low_clk;
  logic         word_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (load_low),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= beat_data;
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load_word),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    wr_data <= {beat_data, low_half};
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      wr_slot <= 1'b0;
      wr_row  <= 7'd0;
    end else if (load_word) begin
      wr_slot <= beat_sequence[0];
      wr_row  <= {beat_burst, beat_index[1]};
    end
  end

  // A flush withdraws a waiting word: the tile buffer drops writes then.
  always_ff @(posedge clk) begin
    if (~rst_n | flush) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= load_word | (wr_valid & ~wr_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Status pulses, one per written beat
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      stat_resp_err <= 1'b0;
      stat_last_err <= 1'b0;
    end else begin
      stat_resp_err <= (load_low | load_word) & beat_resp_error;
      stat_last_err <= load_word & beat_last_error;
    end
  end

endmodule
