// ============================================================================
// gray_fifo.sv : clock-crossing FIFO with Gray pointers and reset handshake
// ============================================================================

module gray_fifo #(
  parameter int WIDTH      = 8,
  parameter int ADDR_WIDTH = 2
) (
  input  logic                  test_enable,

  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [ADDR_WIDTH:0]   wr_level,
  output logic                  wr_hold,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_hold
);

  localparam int DEPTH = 1 << ADDR_WIDTH;
  localparam int PW    = ADDR_WIDTH + 1;

  // --------------------------------------------------------------------------
  // Crossing signals
  // --------------------------------------------------------------------------

  logic [PW-1:0] wr_bin;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] rd_bin;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] wr_gray_sync;
  logic [PW-1:0] rd_gray_sync;
  logic          wr_pending;
  logic          wr_ack;
  logic          rd_request;
  logic          pending_sync;
  logic          ack_sync;
  logic          request_sync;

  for (genvar i = 0; i < PW; i++) begin : g_pointer_sync
    sync_2ff u_wr_gray (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_sync[i])
    );

    sync_2ff u_rd_gray (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_sync[i])
    );
  end

  sync_2ff u_pending_sync (
    .clk (rd_clk),
    .d   (wr_pending),
    .q   (pending_sync)
  );

  sync_2ff u_ack_sync (
    .clk (rd_clk),
    .d   (wr_ack),
    .q   (ack_sync)
  );

  sync_2ff u_request_sync (
    .clk (wr_clk),
    .d   (rd_request),
    .q   (request_sync)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic          wr_full;
  logic          wr_seen;
  logic          push;
  logic [PW-1:0] wr_bin_next;
  logic [PW-1:0] wr_gray_next;
  logic [PW-1:0] rd_bin_sync;
  logic          wr_pending_next;
  logic          wr_hold_next;

  assign wr_ready     = ~wr_full & ~wr_hold;
  assign push         = wr_valid & wr_ready;
  assign wr_bin_next  = wr_bin + PW'(push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_comb begin
    for (int i = 0; i < PW; i++) begin
      rd_bin_sync[i] = ^(rd_gray_sync >> i);
    end
  end

  // A reset of this side asks the reader for one handshake, and a request
  // seen while the reset lasts answers it once the reset ends. Holding the
  // acknowledge low during the reset also gives the handshake loop a known
  // state from power-up, which it cannot reach from unknown values alone.
  assign wr_pending_next = (wr_pending | (~wr_rst_n & ~wr_seen)) & ~request_sync;
  assign wr_hold_next    = ~wr_rst_n
                         | wr_pending_next
                         | request_sync
                         | wr_ack
                         | (wr_hold & (rd_gray_sync != '0));

  always_ff @(posedge wr_clk) begin
    wr_pending <= wr_pending_next;
    wr_seen    <= ~wr_rst_n & (wr_seen | request_sync);
    wr_ack     <= wr_rst_n & request_sync & wr_hold & (wr_bin == '0);
    wr_hold    <= wr_hold_next;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_full  <= wr_gray_next == {~rd_gray_sync[PW-1:PW-2], rd_gray_sync[PW-3:0]};
    wr_level <= wr_bin_next - rd_bin_sync;
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_write = push & (wr_bin[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i));

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_data;
    end

    assign entries[i] = entry_data;
  end

  assign rd_data = entries[rd_bin[ADDR_WIDTH-1:0]];

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic          pop;
  logic          rd_request_next;
  logic          release_request;
  logic [PW-1:0] rd_bin_next;

  assign rd_valid    = ~rd_hold & (rd_gray != wr_gray_sync);
  assign pop         = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + PW'(pop);

  // The request rises only while the acknowledge is low and falls only once
  // the writer has acknowledged with its pointer at zero, so neither side can
  // miss a phase whatever the two clock rates.
  assign release_request = ack_sync
                         & rd_rst_n
                         & ~pending_sync
                         & (wr_gray_sync == '0)
                         & (rd_bin == '0);
  assign rd_request_next = rd_request ? ~release_request
                                      : (~rd_rst_n | pending_sync) & ~ack_sync;

  always_ff @(posedge rd_clk) begin
    rd_request <= rd_request_next;
    rd_hold    <= ~rd_rst_n | rd_request_next | ack_sync | pending_sync;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
