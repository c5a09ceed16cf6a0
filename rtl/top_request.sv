// Request stages S0 to S2. S0 drops a request that repeats the thread served
// in the previous cycle or whose thread is being restored after a flush, and
// squashes one whose thread is flushed in the same cycle; a served request has
// its PC hashes registered. S1 gives the block its ID, and a flush of the
// thread accepted while the block is in S1 squashes it there. A block in S2
// is never squashed, because the flush arrives too late for the loop.
module top_request
  import bpu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            req_valid,
  input  logic                            req_thread,
  input  logic [PcWidth-1:0]              req_pc,
  input  logic [Slots-1:0]                req_slot_valid,
  input  logic [Slots*OffsetWidth-1:0]    req_slot_offset,
  input  logic                            flush_accept,
  input  logic                            flush_thread,
  input  logic [SequenceWidth-1:0]        flush_sequence,
  input  logic                            restore_busy,
  input  logic                            restore_thread,
  input  logic                            walk_active,
  output logic                            s1_valid,
  output logic                            s1_thread,
  output logic [IndexWidth-1:0]           s1_idx_hash,
  output logic [TagWidth-1:0]             s1_tag_hash,
  output logic [Slots-1:0]                s1_slot_valid,
  output logic [Slots*OffsetWidth-1:0]    s1_slot_offset,
  output logic                            s2_live,
  output logic [IdWidth-1:0]              s2_id,
  output logic [Slots-1:0]                s2_slot_valid,
  output logic [ColumnWidth-1:0]          s2_column,
  output logic                            s2_walk,
  output logic                            alternation_event,
  output logic                            restore_event
);

  logic [IndexWidth-1:0]    index_hash;
  logic [TagWidth-1:0]      tag_hash;
  logic [ColumnWidth-1:0]   column;
  logic                     s0_squash;
  logic                     s0_restoring;
  logic                     s0_serve;
  logic                     s1_clk;
  logic [ColumnWidth-1:0]   s1_column;
  logic                     s1_live;
  logic [SequenceWidth-1:0] next_sequence [Threads];
  logic                     s2_clk;
  logic                     s2_valid;

  top_pc_hash u_hash (
    .pc         (req_pc),
    .index_hash (index_hash),
    .tag_hash   (tag_hash),
    .column     (column)
  );

  // S0 checks
  assign alternation_event = req_valid && s1_valid && (req_thread == s1_thread);
  assign s0_squash = flush_accept && (flush_thread == req_thread);
  assign s0_restoring = restore_busy && (restore_thread == req_thread);
  assign restore_event = req_valid && !alternation_event && s0_restoring;
  assign s0_serve = req_valid && !alternation_event && !s0_squash && !s0_restoring;

  // S1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_serve;
    end
  end

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_serve || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_thread <= req_thread;
    s1_idx_hash <= index_hash;
    s1_tag_hash <= tag_hash;
    s1_slot_valid <= req_slot_valid;
    s1_slot_offset <= req_slot_offset;
    s1_column <= column;
  end

  assign s1_live = s1_valid && !(flush_accept && (flush_thread == s1_thread));

  // block IDs
  for (genvar thread = 0; thread < Threads; thread++) begin : g_sequence
    logic [SequenceWidth-1:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (flush_accept && (flush_thread == 1'(thread))) begin
        count <= flush_sequence + 1'b1;
      end else if (s1_live && (s1_thread == 1'(thread))) begin
        count <= count + 1'b1;
      end
    end

    assign next_sequence[thread] = count;
  end

  // S2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_live;
    end
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_live || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_id <= {s1_thread, next_sequence[s1_thread]};
    s2_slot_valid <= s1_slot_valid;
    s2_column <= s1_column;
    s2_walk <= walk_active;
  end

  assign s2_live = s2_valid;

endmodule
