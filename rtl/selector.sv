// ============================================================================
// selector.sv : threshold, budget, descriptor broadcast and order queue
// ============================================================================

module selector (
  input  logic        clk,
  input  logic        rst_n,

  // Layer context from the scorer
  input  logic        context_push,
  input  logic [31:0] context_threshold,
  input  logic [9:0]  context_budget,
  input  logic [8:0]  context_first,
  input  logic [19:0] context_base,
  input  logic [2:0]  context_layer,
  output logic        context_ready,

  // Scores
  input  logic        score_valid,
  input  logic        score_end,
  input  logic [8:0]  score_cluster,
  input  logic [20:0] score_value,
  output logic [1:0]  credit_return,

  // Descriptor broadcast
  input  logic [7:0]  desc_ready,
  output logic        desc_valid,
  output logic [31:0] desc_addr,
  input  logic        flush,

  // Order queue toward the tile buffer
  output logic        order_valid,
  output logic        order_marker,
  output logic [8:0]  order_cluster,
  output logic [2:0]  order_layer,
  input  logic        order_pop,

  output logic        selected
);

  localparam int CONTEXTS = 4;
  localparam int PENDING  = 8;
  localparam int ORDERS   = 16;

  // Layer context queue
  logic [31:0] context_threshold_q [CONTEXTS];
  logic [9:0]  context_budget_q    [CONTEXTS];
  logic [8:0]  context_first_q     [CONTEXTS];
  logic [19:0] context_base_q      [CONTEXTS];
  logic [2:0]  context_layer_q     [CONTEXTS];
  logic [1:0]  context_write;
  logic [1:0]  context_read;
  logic [2:0]  context_count;
  logic        context_pop;

  // Compare
  logic [9:0]  selected_count;
  logic        pass;
  logic [8:0]  offset;
  logic        compare_valid;
  logic        compare_marker;
  logic [8:0]  compare_cluster;
  logic [19:0] compare_addr;
  logic [2:0]  compare_layer;
  logic        discard;

  // Pending descriptors
  logic        pending_marker  [PENDING];
  logic [8:0]  pending_cluster [PENDING];
  logic [19:0] pending_addr    [PENDING];
  logic [2:0]  pending_layer   [PENDING];
  logic [2:0]  pending_write;
  logic [2:0]  pending_read;
  logic [3:0]  pending_count;
  logic        head_valid;
  logic        head_marker;
  logic        send_cluster;
  logic        send_marker;
  logic        pending_pop;
  logic        broadcast_valid;
  logic [19:0] broadcast_addr;

  // Order queue
  logic        order_marker_q  [ORDERS];
  logic [8:0]  order_cluster_q [ORDERS];
  logic [2:0]  order_layer_q   [ORDERS];
  logic [3:0]  order_write;
  logic [3:0]  order_read;
  logic [4:0]  order_count;
  logic        order_room;
  logic        order_push;

  // ------------------------------------------------------------------
  // Layer context queue
  // ------------------------------------------------------------------

  assign context_ready = context_count != 3'(CONTEXTS);
  assign context_pop   = score_valid && score_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_write <= '0;
      context_read  <= '0;
      context_count <= '0;
    end else begin
      context_write <= context_write + 2'(context_push);
      context_read  <= context_read + 2'(context_pop);
      context_count <= context_count + 3'(context_push) - 3'(context_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (context_push) begin
      context_threshold_q[context_write] <= context_threshold;
      context_budget_q[context_write]    <= context_budget;
      context_first_q[context_write]     <= context_first;
      context_base_q[context_write]      <= context_base;
      context_layer_q[context_write]     <= context_layer;
    end
  end

  // ------------------------------------------------------------------
  // Threshold and budget
  // ------------------------------------------------------------------

  assign pass = score_valid && !score_end
             && $signed(32'($signed(score_value))) >= $signed(context_threshold_q[context_read])
             && selected_count < context_budget_q[context_read];

  assign offset = score_cluster - context_first_q[context_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_count <= '0;
      compare_valid  <= 1'b0;
      discard        <= 1'b0;
      selected       <= 1'b0;
    end else begin
      if (context_pop) begin
        selected_count <= '0;
      end else if (pass) begin
        selected_count <= selected_count + 10'd1;
      end
      compare_valid <= context_pop || pass;
      discard       <= score_valid && !score_end && !pass;
      selected      <= pass;
    end
  end

  always_ff @(posedge clk) begin
    compare_marker  <= score_end;
    compare_cluster <= score_cluster;
    compare_addr    <= context_base_q[context_read] + 20'(offset);
    compare_layer   <= context_layer_q[context_read];
  end

  // ------------------------------------------------------------------
  // Pending descriptors and markers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_read  <= '0;
      pending_count <= '0;
    end else begin
      pending_write <= pending_write + 3'(compare_valid);
      pending_read  <= pending_read + 3'(pending_pop);
      pending_count <= pending_count + 4'(compare_valid) - 4'(pending_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      pending_marker[pending_write]  <= compare_marker;
      pending_cluster[pending_write] <= compare_cluster;
      pending_addr[pending_write]    <= compare_addr;
      pending_layer[pending_write]   <= compare_layer;
    end
  end

  assign credit_return = 2'(discard) + 2'(pending_pop);

  // ------------------------------------------------------------------
  // Broadcast
  // ------------------------------------------------------------------

  // desc_ready of a partition falls only when it takes a descriptor, so a
  // descriptor is sent only with nothing in flight and every queue seen
  // ready. Both broadcast registers are cleared by a flush before desc_flush
  // rises, so no partition sees desc_valid and desc_flush together.
  assign head_valid   = pending_count != 4'd0;
  assign head_marker  = pending_marker[pending_read];
  assign send_cluster = head_valid && !head_marker && (&desc_ready) && !broadcast_valid
                     && !desc_valid && !flush && order_room;
  assign send_marker  = head_valid && head_marker && order_room;
  assign pending_pop  = send_cluster || send_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      desc_valid      <= 1'b0;
    end else begin
      broadcast_valid <= send_cluster;
      desc_valid      <= broadcast_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (send_cluster) begin
      broadcast_addr <= pending_addr[pending_read];
    end
    if (broadcast_valid) begin
      desc_addr <= {broadcast_addr, 12'b0};
    end
  end

  // ------------------------------------------------------------------
  // Order queue
  // ------------------------------------------------------------------

  assign order_room = order_count != 5'(ORDERS);
  assign order_push = pending_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      order_write <= order_write + 4'(order_push);
      order_read  <= order_read + 4'(order_pop);
      order_count <= order_count + 5'(order_push) - 5'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_marker_q[order_write]  <= head_marker;
      order_cluster_q[order_write] <= pending_cluster[pending_read];
      order_layer_q[order_write]   <= pending_layer[pending_read];
    end
  end

  assign order_valid   = order_count != 5'd0;
  assign order_marker  = order_marker_q[order_read];
  assign order_cluster = order_cluster_q[order_read];
  assign order_layer   = order_layer_q[order_read];

endmodule
