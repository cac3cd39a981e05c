// ============================================================================
// fetch_walker.sv : stripe walker and read address register
// ============================================================================

module fetch_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,

  input  logic        desc_valid,
  output logic        desc_pop,
  input  logic [21:0] desc_data,

  input  logic        tracker_full,
  input  logic        tracker_release,
  output logic        reserve,
  output logic        allocate,
  output logic [5:0]  allocate_burst,
  output logic [1:0]  allocate_sequence,
  output logic        allocate_discard,

  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [31:0] axi_araddr
);

  // --------------------------------------------------------------------------
  // Walker
  // --------------------------------------------------------------------------

  logic          walk_valid;
  logic [31:12]  walk_stripe;
  logic [1:0]    walk_sequence;
  logic [5:0]    walk_burst;
  logic          address_free;
  logic          last_burst;

  // A released entry may be reserved again at the same edge, which keeps the
  // reuse distance at one cycle beyond the read latency.
  assign address_free = ~axi_arvalid | axi_arready;
  assign reserve      = walk_valid
                      & address_free
                      & (~tracker_full | tracker_release)
                      & ~stop;
  assign last_burst   = walk_burst == 6'd63;
  assign desc_pop     = desc_valid & (~walk_valid | (reserve & last_burst)) & ~stop;

  always_ff @(posedge clk) begin
    if (~rst_n | stop) begin
      walk_valid <= 1'b0;
    end else if (desc_pop) begin
      walk_valid <= 1'b1;
    end else if (reserve & last_burst) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      walk_stripe   <= desc_data[21:2];
      walk_sequence <= desc_data[1:0];
      walk_burst    <= 6'd0;
    end else if (reserve) begin
      walk_burst    <= walk_burst + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read address register
  // --------------------------------------------------------------------------

  logic          address_discard;
  logic [31:12]  address_stripe;
  logic [5:0]    address_burst;
  logic [1:0]    address_sequence;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (reserve) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // An address already offered when the core side resets must still complete,
  // so its burst is marked for discard instead.
  always_ff @(posedge clk) begin
    if (~rst_n | reserve) begin
      address_discard <= 1'b0;
    end else begin
      address_discard <= address_discard | stop;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      address_stripe   <= walk_stripe;
      address_burst    <= walk_burst;
      address_sequence <= walk_sequence;
    end
  end

  assign axi_araddr        = {address_stripe, address_burst, 6'd0};
  assign allocate          = axi_arvalid & axi_arready;
  assign allocate_burst    = address_burst;
  assign allocate_sequence = address_sequence;
  assign allocate_discard  = address_discard | stop;

endmodule
