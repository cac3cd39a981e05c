// ============================================================================
// fetch_desc_queue.sv : descriptor input queue and cluster sequence count
// ============================================================================

module fetch_desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        channel_ready,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:12] desc_stripe,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [21:0] fifo_data
);

  logic [21:0] slots [2];
  logic [1:0]  count;
  logic        head;
  logic        tail;
  logic [1:0]  sequence_count;
  logic        accept;
  logic        send;
  logic [1:0]  count_next;

  assign accept     = desc_valid & desc_ready;
  assign fifo_valid = (count != 2'd0) & ~flush;
  assign send       = fifo_valid & fifo_ready;
  assign fifo_data  = slots[head];
  assign count_next = count + {1'b0, accept} - {1'b0, send};

  // Entries
  always_ff @(posedge clk) begin
    if (accept) begin
      slots[tail] <= {desc_stripe, sequence_count};
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (~rst_n | flush) begin
      count          <= 2'd0;
      head           <= 1'b0;
      tail           <= 1'b0;
      sequence_count <= 2'd0;
      desc_ready     <= 1'b0;
    end else begin
      count          <= count_next;
      head           <= head ^ send;
      tail           <= tail ^ accept;
      sequence_count <= sequence_count + {1'b0, accept};
      desc_ready     <= channel_ready & (count_next != 2'd2);
    end
  end

endmodule
