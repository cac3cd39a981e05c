// ============================================================================
// scorer.sv : code input stage and cluster scoring pipeline
// ============================================================================

module scorer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Dense engine
  input  logic [255:0] code_data,
  input  logic [2:0]   code_layer,
  input  logic         code_valid,
  output logic         code_ready,

  // Layer registers
  input  logic [255:0] layer_threshold,
  input  logic [79:0]  layer_budget,
  input  logic [71:0]  layer_first,
  input  logic [79:0]  layer_count,
  input  logic [159:0] layer_base,

  // Predictor SRAMs and table window
  output logic [1:0]   pred_ce,
  output logic         pred_we,
  output logic [7:0]   pred_addr,
  input  logic [255:0] pred_rdata0,
  input  logic [255:0] pred_rdata1,
  input  logic         table_req,
  input  logic         table_write,
  input  logic         table_map,
  input  logic [8:0]   table_cluster,
  output logic         table_grant,
  output logic [255:0] table_rdata,

  // Layer context toward the selector
  output logic         context_push,
  output logic [31:0]  context_threshold,
  output logic [9:0]   context_budget,
  output logic [8:0]   context_first,
  output logic [19:0]  context_base,
  output logic [2:0]   context_layer,
  input  logic         context_ready,

  // Scores toward the selector
  output logic         score_valid,
  output logic         score_end,
  output logic [8:0]   score_cluster,
  output logic [20:0]  score_value,
  input  logic [1:0]   credit_return,

  output logic         scoring
);

  localparam int STAGES  = 9;
  localparam int CREDITS = 8;

  // Input register
  logic         input_valid;
  logic         input_open;
  logic         input_held;
  logic         input_full;
  logic         input_clk;
  logic [255:0] input_code;
  logic [2:0]   input_layer;

  // Wait register
  logic         wait_full;
  logic         wait_next;
  logic         wait_clk;
  logic [255:0] wait_code;
  logic [2:0]   wait_layer;

  // Code register
  logic         code_full;
  logic         code_free;
  logic         code_started;
  logic         code_take;
  logic         code_handoff;
  logic         code_accept;
  logic         code_loaded;
  logic         code_clk;
  logic [255:0] code_q;
  logic [2:0]   code_layer_q;
  logic         layer_fetch;
  logic         layer_clk;
  logic [8:0]   code_first;
  logic [9:0]   code_count;

  // Issue
  logic         layer_active;
  logic [8:0]   cursor;
  logic [9:0]   remaining;
  logic         end_pending;
  logic [1:0]   spacing;
  logic         start_layer;
  logic         start_cluster;
  logic [8:0]   issue_index;
  logic         issue_cluster;
  logic         issue_end;
  logic         table_slot;
  logic         table_fetch;
  logic         table_upper;
  logic [3:0]   credits;
  logic         new_code;

  // Token pipeline
  logic [STAGES-1:0] token_valid;
  logic [STAGES-1:0] token_end;
  logic [1:0]        token_new;
  logic [8:0]        token_cluster [STAGES];
  logic [5:1]        mac;

  // Datapath
  logic         row_clk;
  logic         row_enable;
  logic [255:0] row_q;
  logic         active_clk;
  logic [255:0] active_code;
  logic         operand_clk;
  logic         operand_enable;
  logic         stage0_new;
  logic         stage0_active;
  logic         operand_new;
  logic         operand_active;
  logic [255:0] operand_q;
  logic [63:0]  code_operand;
  logic         product_clk;
  logic         product_enable;
  logic [15:0]  product [8];
  logic [17:0]  partial [2];
  logic [20:0]  accumulator;

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  // Every code port drives a register and nothing else, so that no clock
  // gate enable is formed from a port. input_valid has no reset because it
  // counts only together with input_open, which has one.
  always_ff @(posedge clk) begin
    input_valid <= code_valid;
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (code_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_code  <= code_data;
    input_layer <= code_layer;
  end

  // A code arrived at the last edge if code_ready was 1 there. Otherwise the
  // register still holds a code that waits for the wait register.
  assign input_full = input_open ? input_valid : input_held;

  // ------------------------------------------------------------------
  // Wait and code registers
  // ------------------------------------------------------------------

  // A code may enter in the cycle in which its predecessor moves to the active
  // register, so that the next layer's registers are ready by the time the
  // last cluster of a one-cluster layer has left the multiply. The wait
  // register's code goes first.
  assign code_free   = !code_full || code_handoff;
  assign code_accept = (wait_full || input_full) && code_free;
  assign code_loaded = code_accept || (code_full && !code_take);
  assign wait_next   = code_free ? wait_full && input_full : wait_full || input_full;

  // A handshake is seen only one cycle after its edge, so code_ready leaves
  // room for codes at two edges in a row. It is 1 while the wait register is
  // empty, and a second code behind a full wait register stays in the input
  // register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_open   <= 1'b0;
      input_held   <= 1'b0;
      wait_full    <= 1'b0;
      code_full    <= 1'b0;
      code_started <= 1'b0;
      code_ready   <= 1'b0;
      layer_fetch  <= 1'b0;
    end else begin
      input_open   <= code_ready;
      input_held   <= input_full && wait_full && !code_free;
      wait_full    <= wait_next;
      layer_fetch  <= code_accept;
      code_full    <= code_loaded;
      code_started <= !code_take && (code_started || start_layer);
      code_ready   <= !wait_next;
    end
  end

  // The wait and code registers load in every cycle in which they are empty
  // or pass their code on, so that their gate enables come from registers
  // and not from the input register's decode.
  clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (!wait_full || code_free),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_code  <= input_code;
    wait_layer <= input_layer;
  end

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (code_free),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_q       <= wait_full ? wait_code : input_code;
    code_layer_q <= wait_full ? wait_layer : input_layer;
  end

  // Layer registers
  // The layer's registers are selected from code_layer_q one cycle after the
  // code enters the code register.
  clock_gate u_layer_gate (
    .clk         (clk),
    .enable      (layer_fetch),
    .test_enable (scan_en),
    .gated_clk   (layer_clk)
  );

  always_ff @(posedge layer_clk) begin
    code_first        <= layer_first[9*code_layer_q +: 9];
    code_count        <= layer_count[10*code_layer_q +: 10];
    context_threshold <= layer_threshold[32*code_layer_q +: 32];
    context_budget    <= layer_budget[10*code_layer_q +: 10];
    context_base      <= layer_base[20*code_layer_q +: 20];
    context_layer     <= code_layer_q;
  end

  assign context_first = code_first;
  assign context_push  = start_layer;

  // ------------------------------------------------------------------
  // Cluster issue
  // ------------------------------------------------------------------

  // Every token, cluster or layer end, holds one credit of the selector's
  // queue from issue until it is dropped at the compare or leaves the queue.
  // A layer's first cluster is issued on the cycle the layer starts if the
  // previous cluster has left the first multiply stage. Otherwise the layer
  // starts without it and the cursor issues it once spacing runs out.
  assign start_layer   = code_full && !layer_fetch && !code_started && !layer_active && context_ready;
  assign start_cluster = start_layer && code_count != 10'd0 && spacing == 2'd0 && credits != 4'd0;
  assign issue_cluster = start_cluster
                      || (layer_active && !end_pending && spacing == 2'd0 && credits != 4'd0);
  assign issue_end     = layer_active && end_pending && credits != 4'd0;
  assign issue_index   = start_layer ? code_first : cursor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_active <= 1'b0;
      end_pending  <= 1'b0;
      new_code     <= 1'b0;
      cursor       <= '0;
      remaining    <= '0;
      spacing      <= '0;
      credits      <= 4'(CREDITS);
    end else begin
      if (start_cluster) begin
        layer_active <= 1'b1;
        end_pending  <= code_count == 10'd1;
        new_code     <= 1'b0;
        cursor       <= code_first + 9'd1;
        remaining    <= code_count - 10'd1;
      end else if (start_layer) begin
        layer_active <= 1'b1;
        end_pending  <= code_count == 10'd0;
        new_code     <= 1'b1;
        cursor       <= code_first;
        remaining    <= code_count;
      end else if (issue_cluster) begin
        end_pending  <= remaining == 10'd1;
        new_code     <= 1'b0;
        cursor       <= cursor + 9'd1;
        remaining    <= remaining - 10'd1;
      end else if (issue_end) begin
        layer_active <= 1'b0;
        end_pending  <= 1'b0;
      end

      if (issue_cluster) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end

      credits <= credits - 4'(issue_cluster || issue_end) + 4'(credit_return);
    end
  end

  // Predictor port, shared with the table window in free cycles
  assign table_slot = table_req && !table_map && !issue_cluster && !table_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_ce     <= '0;
      pred_we     <= 1'b0;
      pred_addr   <= '0;
      table_grant <= 1'b0;
    end else if (issue_cluster) begin
      pred_ce     <= issue_index[8] ? 2'b10 : 2'b01;
      pred_we     <= 1'b0;
      pred_addr   <= issue_index[7:0];
      table_grant <= 1'b0;
    end else if (table_slot) begin
      pred_ce     <= table_cluster[8] ? 2'b10 : 2'b01;
      pred_we     <= table_write;
      pred_addr   <= table_cluster[7:0];
      table_grant <= 1'b1;
    end else begin
      pred_ce     <= '0;
      pred_we     <= 1'b0;
      table_grant <= 1'b0;
    end
  end

  // Table read register
  // A table read is registered beside the predictor pair, because the
  // staging row also takes the map pair's rows from the far end of the die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_fetch <= 1'b0;
    end else begin
      table_fetch <= table_grant && !pred_we;
    end
  end

  always_ff @(posedge clk) begin
    table_upper <= pred_ce[1];
  end

  tile_bank u_table_read (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (table_fetch),
    .d       (table_upper ? pred_rdata1 : pred_rdata0),
    .q       (table_rdata)
  );

  // ------------------------------------------------------------------
  // Token pipeline
  // ------------------------------------------------------------------

  // Stage 0 is the read request, stage 1 the SRAM cycle, stage 8 holds the
  // finished score.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[STAGES-2:0], issue_cluster || issue_end};
    end
  end

  always_ff @(posedge clk) begin
    token_end        <= {token_end[STAGES-2:0], issue_end};
    token_new        <= {token_new[0], start_cluster || (issue_cluster && new_code)};
    token_cluster[0] <= issue_index;
    for (int stage = 1; stage < STAGES; stage++) begin
      token_cluster[stage] <= token_cluster[stage-1];
    end
  end

  assign mac = token_valid[5:1] & ~token_end[5:1];

  // The code moves to the active register when the layer's first row is
  // loaded, at least one edge after the previous layer's last operand.
  assign code_handoff = mac[1] && token_new[1];
  assign code_take    = code_handoff || (issue_end && new_code);

  // ------------------------------------------------------------------
  // Row and operands
  // ------------------------------------------------------------------

  // The row register shifts one 64-bit group per cycle into the multipliers.
  assign row_enable = mac[1] || mac[2] || mac[3] || mac[4];

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (mac[1]) begin
      row_q <= token_cluster[1][8] ? pred_rdata1 : pred_rdata0;
    end else begin
      row_q <= {64'b0, row_q[255:64]};
    end
  end

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (code_take),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_code <= code_q;
  end

  // The operand register holds the whole code of a cluster and shifts one
  // 64-bit group per cycle into the multipliers, as the row register does, so
  // that no operand bit is selected from four places along the code register.
  // Its load selects are registered one stage ahead from stage 0 of the token
  // pipeline, which stage 1 repeats on the next edge: operand_new is
  // mac[1] && token_new[1] and operand_active is mac[1] && !token_new[1] in
  // every cycle, with no added latency. This pair forms the gate's enable;
  // each slice of the register holds a copy of its own.
  assign stage0_new    = token_valid[0] && !token_end[0] && token_new[0];
  assign stage0_active = token_valid[0] && !token_end[0] && !token_new[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_new    <= 1'b0;
      operand_active <= 1'b0;
    end else begin
      operand_new    <= stage0_new;
      operand_active <= stage0_active;
    end
  end

  assign operand_enable = operand_new || operand_active || mac[2] || mac[3] || mac[4];

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // Group 0 holds the operand of the present cycle; each group shifts into
  // the one below it, and the first group of a new layer comes from the code
  // register, on the edge that moves the code into the active register.
  for (genvar group = 0; group < 4; group++) begin : gen_group
    for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
      logic [7:0] shift_in;
      if (group == 3) begin : gen_last
        assign shift_in = 8'b0;
      end else begin : gen_next
        assign shift_in = operand_q[64*(group+1) + 8*lane +: 8];
      end
      operand_slice u_slice (
        .clk         (clk),
        .gated_clk   (operand_clk),
        .rst_n       (rst_n),
        .load_new    (stage0_new),
        .load_active (stage0_active),
        .code        (code_q[64*group + 8*lane +: 8]),
        .active      (active_code[64*group + 8*lane +: 8]),
        .shift_in    (shift_in),
        .q           (operand_q[64*group + 8*lane +: 8])
      );
    end
  end

  assign code_operand = operand_q[63:0];

  // ------------------------------------------------------------------
  // Multiply and accumulate
  // ------------------------------------------------------------------

  assign product_enable = mac[2] || mac[3] || mac[4] || mac[5];

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      product[lane] <= 16'($signed(row_q[8*lane +: 8]) * $signed(code_operand[8*lane +: 8]));
    end
  end

  always_ff @(posedge clk) begin
    partial[0] <= 18'($signed(product[0])) + 18'($signed(product[1]))
                + 18'($signed(product[2])) + 18'($signed(product[3]));
    partial[1] <= 18'($signed(product[4])) + 18'($signed(product[5]))
                + 18'($signed(product[6])) + 18'($signed(product[7]));
  end

  always_ff @(posedge clk) begin
    if (mac[4]) begin
      accumulator <= 21'($signed(partial[0])) + 21'($signed(partial[1]));
    end else begin
      accumulator <= accumulator + 21'($signed(partial[0])) + 21'($signed(partial[1]));
    end
  end

  // ------------------------------------------------------------------
  // Score out
  // ------------------------------------------------------------------

  assign score_valid   = token_valid[STAGES-1];
  assign score_end     = token_end[STAGES-1];
  assign score_cluster = token_cluster[STAGES-1];
  assign score_value   = accumulator;

  assign scoring = code_started || layer_active || (|token_valid);

endmodule
