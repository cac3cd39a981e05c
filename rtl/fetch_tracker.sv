// ============================================================================
// fetch_tracker.sv : outstanding burst queue in issue order
// ============================================================================

module fetch_tracker #(
  parameter int ENTRIES = 64
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stop,

  input  logic       reserve,
  input  logic       allocate,
  input  logic [5:0] allocate_burst,
  input  logic [1:0] allocate_sequence,
  input  logic       allocate_discard,
  input  logic       release_head,

  output logic       full,
  output logic       outstanding,
  output logic [5:0] head_burst,
  output logic [1:0] head_sequence,
  output logic       head_discard
);

  localparam int PW = $clog2(ENTRIES);
  localparam int CW = $clog2(ENTRIES + 1);

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------

  // The reserved count includes the address register, which must own an entry
  // before ARVALID rises because a valid address cannot be withdrawn.
  logic [CW-1:0] reserved_count;
  logic [CW-1:0] allocated_count;

  assign full        = reserved_count == CW'(ENTRIES);
  assign outstanding = allocated_count != '0;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      reserved_count  <= '0;
      allocated_count <= '0;
    end else begin
      reserved_count  <= reserved_count + CW'(reserve) - CW'(release_head);
      allocated_count <= allocated_count + CW'(allocate) - CW'(release_head);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [PW-1:0] write_index;
  logic [PW-1:0] read_index;
  logic [5:0]    entry_burst    [ENTRIES];
  logic [1:0]    entry_sequence [ENTRIES];
  logic          entry_discard  [ENTRIES];

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      write_index <= '0;
      read_index  <= '0;
    end else begin
      if (allocate) begin
        write_index <= (write_index == PW'(ENTRIES - 1)) ? '0 : write_index + PW'(1);
      end
      if (release_head) begin
        read_index  <= (read_index == PW'(ENTRIES - 1)) ? '0 : read_index + PW'(1);
      end
    end
  end

  // The entry is written a cycle after the address handshake, which keeps
  // ARREADY out of the entry enables. A head read in that cycle is bypassed.
  logic          pending_valid;
  logic [PW-1:0] pending_index;
  logic [5:0]    pending_burst;
  logic [1:0]    pending_sequence;
  logic          pending_discard;
  logic          pending_head;

  always_ff @(posedge clk) begin
    pending_valid    <= allocate & rst_n;
    pending_index    <= write_index;
    pending_burst    <= allocate_burst;
    pending_sequence <= allocate_sequence;
    pending_discard  <= allocate_discard;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic selected;

    assign selected = pending_valid & (pending_index == PW'(i));

    always_ff @(posedge clk) begin
      if (selected) begin
        entry_burst[i]    <= pending_burst;
        entry_sequence[i] <= pending_sequence;
      end
    end

    // A core reset marks every burst in flight, so its beats are dropped.
    always_ff @(posedge clk) begin
      if (selected) begin
        entry_discard[i] <= pending_discard | stop;
      end else if (stop) begin
        entry_discard[i] <= 1'b1;
      end
    end
  end

  assign pending_head  = pending_valid & (pending_index == read_index);
  assign head_burst    = pending_head ? pending_burst    : entry_burst[read_index];
  assign head_sequence = pending_head ? pending_sequence : entry_sequence[read_index];
  assign head_discard  = pending_head ? pending_discard  : entry_discard[read_index];

endmodule
