// ============================================================================
// apb_bridge.sv : APB slave with handshake to the core clock
// ============================================================================

module apb_bridge (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_slverr
);

  logic ack_sync;
  logic core_ready;
  logic access;

  sync_2ff u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_core_ready_sync (
    .clk (apb_clk),
    .d   (core_rst_n),
    .q   (core_ready)
  );

  // ------------------------------------------------------------------
  // Four-phase request
  // ------------------------------------------------------------------

  // A new request waits until the previous acknowledge has fallen, which
  // also covers an access left running in the core domain by a bridge reset.
  assign access = apb_psel && apb_penable && !apb_pready;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (!req && access && !ack_sync && core_ready) begin
      req <= 1'b1;
    end else if (req && ack_sync && core_ready) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!req && access) begin
      req_write <= apb_pwrite;
      req_addr  <= apb_paddr[11:2];
      req_wdata <= apb_pwdata;
    end
  end

  // ------------------------------------------------------------------
  // Completion
  // ------------------------------------------------------------------

  // PREADY waits for the core side to leave reset, so a response is taken
  // only from a core side that is running.
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else if (req && ack_sync && core_ready) begin
      apb_pready  <= 1'b1;
      apb_prdata  <= ack_rdata;
      apb_pslverr <= ack_slverr;
    end else begin
      apb_pready  <= 1'b0;
    end
  end

endmodule
