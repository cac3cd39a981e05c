// ============================================================================
// tile_write_port.sv : write arbiter and write register of a pair
// ============================================================================

module tile_write_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         discard,
  input  logic [1:0]   wr_valid,
  input  logic [1:0]   wr_slot,
  input  logic [13:0]  wr_row,
  input  logic [511:0] wr_data,
  output logic [1:0]   wr_ready,
  output logic         write_valid,
  output logic         write_slot,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data
);

  logic       accept;
  logic       upper;
  logic [1:0] grant_next;

  // ------------------------------------------------------------------
  // Arbiter
  // ------------------------------------------------------------------

  // The grant is registered, so it alternates while both channels have a
  // word and idles over to the other channel when neither has.
  always_comb begin
    if (wr_valid == 2'b11) begin
      grant_next = wr_ready[0] ? 2'b10 : 2'b01;
    end else if (wr_valid == 2'b01) begin
      grant_next = 2'b01;
    end else if (wr_valid == 2'b10) begin
      grant_next = 2'b10;
    end else begin
      grant_next = wr_ready[0] ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready <= '0;
    end else begin
      wr_ready <= grant_next;
    end
  end

  // ------------------------------------------------------------------
  // Write register
  // ------------------------------------------------------------------

  assign accept = |(wr_valid & wr_ready);
  assign upper  = wr_ready[1];

  // Words taken during a memory-reset flush are dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept && !discard;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_slot <= upper ? wr_slot[1] : wr_slot[0];
      write_addr <= upper ? {1'b1, wr_row[13:7]} : {1'b0, wr_row[6:0]};
    end
  end

  tile_bank u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (accept),
    .d       (upper ? wr_data[511:256] : wr_data[255:0]),
    .q       (write_data)
  );

endmodule
