// ============================================================================
// cfe_regs.sv : register file, table window and status
// ============================================================================

module cfe_regs (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Bridge handshake
  input  logic           req,
  input  logic           req_write,
  input  logic [9:0]     req_addr,
  input  logic [31:0]    req_wdata,
  output logic           ack,
  output logic [31:0]    ack_rdata,
  output logic           ack_slverr,

  // Layer registers
  output logic [255:0]   layer_threshold,
  output logic [79:0]    layer_budget,
  output logic [71:0]    layer_first,
  output logic [79:0]    layer_count,
  output logic [159:0]   layer_base,

  // Table window
  output logic           table_req,
  output logic           table_write,
  output logic           table_map,
  output logic [8:0]     table_cluster,
  output logic [255:0]   table_wdata,
  input  logic           pred_grant,
  input  logic           map_grant,
  input  logic [255:0]   pred_rdata,
  input  logic [255:0]   map_rdata,

  // Status
  input  logic           scoring,
  input  logic           flushing,
  input  logic           draining,
  input  logic           dropped,
  input  logic           selected,
  input  logic           tile_sent,
  input  logic           marker_sent,
  input  logic [7:0]     stat_resp_err,
  input  logic [7:0]     stat_last_err
);

  localparam logic [9:0] INDEX_WORD  = 10'h040;
  localparam logic [9:0] CTRL_WORD   = 10'h041;
  localparam logic [9:0] STATUS_WORD = 10'h080;

  logic         req_sync;
  logic         busy;
  logic         execute;
  logic         done;
  logic         cmd_write;
  logic [9:0]   cmd_addr;
  logic [31:0]  cmd_wdata;
  logic [31:0]  read_value;
  logic         read_error;

  logic [31:0]  threshold [8];
  logic [9:0]   budget    [8];
  logic [8:0]   first     [8];
  logic [9:0]   count     [8];
  logic [19:0]  base      [8];

  logic [8:0]   index_cluster;
  logic         index_map;
  logic [255:0] staging;
  logic [255:0] staging_next;
  logic         staging_load;
  logic         staging_clk;
  logic         table_grant;
  logic         table_wait;
  logic         table_capture;
  logic [255:0] table_rdata;

  logic [31:0]  dropped_count;
  logic [31:0]  tile_count;
  logic [31:0]  layer_end_count;
  logic [31:0]  selected_count;
  logic [7:0]   resp_err_q;
  logic [7:0]   last_err_q;
  logic [15:0]  resp_errors [8];
  logic [15:0]  last_errors [8];

  logic         is_layer;
  logic         is_data;
  logic         is_errors;
  logic [2:0]   layer_sel;
  logic [2:0]   field_sel;
  logic [2:0]   word_sel;

  // ------------------------------------------------------------------
  // Request capture
  // ------------------------------------------------------------------

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      execute <= 1'b0;
    end else begin
      execute <= req_sync && !ack && !busy;
      if (req_sync && !ack && !busy) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_sync && !ack && !busy) begin
      cmd_write <= req_write;
      cmd_addr  <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

  // The acknowledge and the response stay outside the core reset, so a
  // response already offered to the bridge survives a core reset. The
  // acknowledge clears itself once the request has fallen, and a response
  // whose request fell early (bridge reset) is never offered.
  always_ff @(posedge clk) begin
    ack <= req_sync && (ack || done);
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      ack_rdata  <= read_value;
      ack_slverr <= read_error;
    end
  end

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  assign is_layer  = cmd_addr[9:6] == 4'h0 && cmd_addr[2:0] <= 3'd4;
  assign is_data   = cmd_addr[9:3] == 7'h09;
  assign is_errors = cmd_addr[9:3] == 7'h11;
  assign layer_sel = cmd_addr[5:3];
  assign field_sel = cmd_addr[2:0];
  assign word_sel  = cmd_addr[2:0];

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (is_layer) begin
      case (field_sel)
        3'd0:    read_value = threshold[layer_sel];
        3'd1:    read_value = {22'b0, budget[layer_sel]};
        3'd2:    read_value = {23'b0, first[layer_sel]};
        3'd3:    read_value = {22'b0, count[layer_sel]};
        default: read_value = {base[layer_sel], 12'b0};
      endcase
    end else if (is_data) begin
      for (int word = 0; word < 8; word++) begin
        if (word_sel == 3'(word)) begin
          read_value = staging[32*word +: 32];
        end
      end
    end else if (is_errors) begin
      read_value = {last_errors[word_sel], resp_errors[word_sel]};
    end else begin
      case (cmd_addr)
        INDEX_WORD:  read_value = {15'b0, index_map, 7'b0, index_cluster};
        CTRL_WORD:   read_value = '0;
        STATUS_WORD: read_value = {29'b0, draining, flushing, scoring};
        10'h081:     read_value = dropped_count;
        10'h082:     read_value = tile_count;
        10'h083:     read_value = layer_end_count;
        10'h084:     read_value = selected_count;
        default:     read_error = 1'b1;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Layer registers
  // ------------------------------------------------------------------

  for (genvar layer = 0; layer < 8; layer++) begin : gen_layer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        threshold[layer] <= '0;
        budget[layer]    <= '0;
        first[layer]     <= '0;
        count[layer]     <= '0;
        base[layer]      <= '0;
      end else if (execute && cmd_write && is_layer && layer_sel == 3'(layer)) begin
        case (field_sel)
          3'd0:    threshold[layer] <= cmd_wdata;
          3'd1:    budget[layer]    <= cmd_wdata[9:0];
          3'd2:    first[layer]     <= cmd_wdata[8:0];
          3'd3:    count[layer]     <= cmd_wdata[9:0];
          default: base[layer]      <= cmd_wdata[31:12];
        endcase
      end
    end

    assign layer_threshold[32*layer +: 32] = threshold[layer];
    assign layer_budget[10*layer +: 10]    = budget[layer];
    assign layer_first[9*layer +: 9]       = first[layer];
    assign layer_count[10*layer +: 10]     = count[layer];
    assign layer_base[20*layer +: 20]      = base[layer];
  end

  // ------------------------------------------------------------------
  // Table window
  // ------------------------------------------------------------------

  assign table_grant = table_map ? map_grant : pred_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_cluster <= '0;
      index_map     <= 1'b0;
      table_req     <= 1'b0;
      table_write   <= 1'b0;
      table_wait    <= 1'b0;
      table_capture <= 1'b0;
    end else begin
      table_wait    <= table_req && table_grant && !table_write;
      table_capture <= table_wait;
      if (execute && cmd_write && cmd_addr == INDEX_WORD) begin
        index_cluster <= cmd_wdata[8:0];
        index_map     <= cmd_wdata[16];
      end else if (table_req && table_grant && table_write) begin
        index_cluster <= index_cluster + 9'd1;
      end
      if (execute && cmd_write && cmd_addr == CTRL_WORD && (cmd_wdata[0] || cmd_wdata[1])) begin
        table_req   <= 1'b1;
        table_write <= cmd_wdata[0];
      end else if (table_grant) begin
        table_req   <= 1'b0;
      end
    end
  end

  assign table_map     = index_map;
  assign table_cluster = index_cluster;
  assign table_wdata   = staging;

  assign done = (execute && !(cmd_write && cmd_addr == CTRL_WORD && (cmd_wdata[0] || cmd_wdata[1])))
             || (table_req && table_grant && table_write)
             || table_capture;

  // Staging row
  // A read row is registered beside its own SRAM pair first, so the capture
  // comes two cycles after the grant.
  assign table_rdata = table_map ? map_rdata : pred_rdata;

  always_comb begin
    staging_next = staging;
    if (!rst_n) begin
      staging_next = '0;
    end else if (table_capture) begin
      staging_next = table_rdata;
    end else begin
      for (int word = 0; word < 8; word++) begin
        if (word_sel == 3'(word)) begin
          staging_next[32*word +: 32] = cmd_wdata;
        end
      end
    end
  end

  assign staging_load = !rst_n || table_capture || (execute && cmd_write && is_data);

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= staging_next;
  end

  // ------------------------------------------------------------------
  // Status counters
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count   <= '0;
      tile_count      <= '0;
      layer_end_count <= '0;
      selected_count  <= '0;
    end else begin
      dropped_count   <= dropped_count + 32'(dropped);
      tile_count      <= tile_count + 32'(tile_sent);
      layer_end_count <= layer_end_count + 32'(marker_sent);
      selected_count  <= selected_count + 32'(selected);
    end
  end

  // Channel errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_err_q <= '0;
      last_err_q <= '0;
    end else begin
      resp_err_q <= stat_resp_err;
      last_err_q <= stat_last_err;
    end
  end

  for (genvar channel = 0; channel < 8; channel++) begin : gen_errors
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        resp_errors[channel] <= '0;
        last_errors[channel] <= '0;
      end else if (execute && cmd_write && is_errors && word_sel == 3'(channel)) begin
        resp_errors[channel] <= '0;
        last_errors[channel] <= '0;
      end else begin
        if (resp_err_q[channel] && resp_errors[channel] != 16'hffff) begin
          resp_errors[channel] <= resp_errors[channel] + 16'd1;
        end
        if (last_err_q[channel] && last_errors[channel] != 16'hffff) begin
          last_errors[channel] <= last_errors[channel] + 16'd1;
        end
      end
    end
  end

endmodule
