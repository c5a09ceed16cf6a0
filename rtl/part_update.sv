// Update path of the partition. The checkpoint row read in R gives the folds
// from which we form each table's index and tag base in R+1, and they wait
// with the allocation candidates for the write decision in R+3. The decision
// becomes one row write per table way with a combined slot mask, which passes
// two write stages and lands at the end of R+5. A flush read instead hands the
// checkpointed folds to the fold registers at the end of R+1.
module part_update
  import bpu_pkg::*;
#(
  parameter int UsedWidth = FoldWidth * TablesPerPartition + CandidateWidth * Slots
) (
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   scan_en,
  input  logic                                                   walking,

  input  logic                                                   ck_rd_valid,
  input  logic                                                   ck_rd_flush,
  input  logic                                                   ck_rd_thread,
  output logic                                                   load_valid,
  output logic                                                   load_thread,

  input  logic [UsedWidth-1:0]                                   ck_row,
  input  logic [IndexWidth-1:0]                                  up_idx_hash,
  input  logic [TagWidth-1:0]                                    up_tag_hash,
  input  logic [Slots*OffsetWidth-1:0]                           up_slot_offset,
  output logic [Slots-1:0]                                       cand_valid,

  input  logic                                                   wr_valid,
  input  logic                                                   wr_age,
  input  logic [IndexWidth-1:0]                                  wr_age_row,
  input  logic [Slots-1:0]                                       wr_prov,
  input  logic [Slots*LocalTableWidth-1:0]                       wr_prov_table,
  input  logic [Slots-1:0]                                       wr_prov_way,
  input  logic [Slots*CounterWidth-1:0]                          wr_prov_ctr,
  input  logic [Slots-1:0]                                       wr_prov_u,
  input  logic [Slots-1:0]                                       wr_alloc,
  input  logic [Slots-1:0]                                       wr_alloc_taken,

  output logic [TablesPerPartition-1:0][IndexWidth-1:0]          w1_index,
  output logic [TablesPerPartition-1:0][Ways-1:0][Slots-1:0]     w1_slots,
  output logic                                                   w1_age,
  output logic [TablesPerPartition-1:0][IndexWidth-1:0]          w2_index,
  output logic [TablesPerPartition-1:0][Ways-1:0][Slots-1:0]     w2_slots,
  output logic                                                   w2_age,
  output logic [TablesPerPartition-1:0][RowWidth-1:0]            w2_entries
);

  localparam int T = TablesPerPartition;
  localparam int FoldBits = FoldWidth * T;

  // R: read kind
  logic r1_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_update <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      r1_update <= ck_rd_valid & ~ck_rd_flush;
      load_valid <= ck_rd_valid & ck_rd_flush;
    end
  end

  always_ff @(posedge clk) begin
    load_thread <= ck_rd_thread;
  end

  // R+1: index and tag base from the checkpointed folds
  logic                                 r2_clk;
  logic                                 r2_valid;
  logic [T-1:0][IndexWidth-1:0]         r2_index;
  logic [T-1:0][TagWidth-1:0]           r2_tag_base;
  logic [Slots*OffsetWidth-1:0]         r2_offset;
  logic [Slots-1:0][CandidateWidth-2:0] r2_candidate;

  clock_gate u_gate_r2 (
    .clk         (clk),
    .enable      (~rst_n | r1_update),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    for (int j = 0; j < T; j++) begin
      r2_index[j] <= up_idx_hash ^ ck_row[FoldWidth*j +: IndexWidth];
      r2_tag_base[j] <= up_tag_hash ^ ck_row[FoldWidth*j+IndexWidth +: TagWidth];
    end
    r2_offset <= up_slot_offset;
    for (int s = 0; s < Slots; s++) begin
      r2_candidate[s] <= ck_row[FoldBits+CandidateWidth*s +: CandidateWidth-1];
    end
  end

  always_ff @(posedge r2_clk) begin
    if (!rst_n) begin
      cand_valid <= '0;
    end else begin
      for (int s = 0; s < Slots; s++) begin
        cand_valid[s] <= ck_row[FoldBits+CandidateWidth*s+CandidateWidth-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_update;
    end
  end

  // R+2: wait for the write decision
  logic                                 r3_clk;
  logic [T-1:0][IndexWidth-1:0]         r3_index;
  logic [T-1:0][TagWidth-1:0]           r3_tag_base;
  logic [Slots*OffsetWidth-1:0]         r3_offset;
  logic [Slots-1:0][CandidateWidth-2:0] r3_candidate;

  clock_gate u_gate_r3 (
    .clk         (clk),
    .enable      (~rst_n | r2_valid),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_index <= r2_index;
    r3_tag_base <= r2_tag_base;
    r3_offset <= r2_offset;
    r3_candidate <= r2_candidate;
  end

  // R+3: row writes per table way. Aging steps are dropped during the walk,
  // which clears the same useful bits, so the write stage stays at zero for it.
  logic                              age_step;
  logic [T-1:0][Ways-1:0][Slots-1:0] slots_next;
  logic [T-1:0][Slots-1:0]           alloc_next;

  assign age_step = wr_age & ~walking;

  always_comb begin
    for (int j = 0; j < T; j++) begin
      for (int s = 0; s < Slots; s++) begin
        logic provider_in_table;
        logic alloc_in_table;
        provider_in_table = wr_prov[s] & (wr_prov_table[LocalTableWidth*s +: LocalTableWidth] == LocalTableWidth'(j));
        alloc_in_table = wr_alloc[s] & (r3_candidate[s][CandidateWidth-2:1] == LocalTableWidth'(j));
        alloc_next[j][s] = alloc_in_table;
        for (int w = 0; w < Ways; w++) begin
          logic provider_here;
          logic alloc_here;
          provider_here = provider_in_table & (wr_prov_way[s] == 1'(w));
          alloc_here = alloc_in_table & (r3_candidate[s][0] == 1'(w));
          slots_next[j][w][s] = wr_valid & (provider_here | alloc_here);
        end
      end
    end
  end

  // W1
  logic                              w1_clk;
  logic [T-1:0][TagWidth-1:0]        w1_tag_base;
  logic [T-1:0][Slots-1:0]           w1_alloc;
  logic [Slots*OffsetWidth-1:0]      w1_offset;
  logic [Slots*CounterWidth-1:0]     w1_counter;
  logic [Slots-1:0]                  w1_useful;
  logic [Slots-1:0]                  w1_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_slots <= '0;
      w1_age <= 1'b0;
    end else begin
      w1_slots <= slots_next;
      w1_age <= age_step;
    end
  end

  clock_gate u_gate_w1 (
    .clk         (clk),
    .enable      (~rst_n | wr_valid | age_step),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    for (int j = 0; j < T; j++) begin
      w1_index[j] <= age_step ? wr_age_row : r3_index[j];
    end
    w1_tag_base <= r3_tag_base;
    w1_alloc <= alloc_next;
    w1_offset <= r3_offset;
    w1_counter <= wr_prov_ctr;
    // an aging step writes zero useful bits
    w1_useful <= wr_prov_u & ~{Slots{wr_age}};
    w1_taken <= wr_alloc_taken;
  end

  // W2, at the macro pins
  logic                              w1_active;
  logic                              w2_clk;
  logic [T-1:0][TagWidth-1:0]        w2_tag_base;
  logic [T-1:0][Slots-1:0]           w2_alloc;
  logic [Slots*OffsetWidth-1:0]      w2_offset;
  logic [Slots*CounterWidth-1:0]     w2_counter;
  logic [Slots-1:0]                  w2_useful;
  logic [Slots-1:0]                  w2_taken;

  assign w1_active = w1_age | (|w1_slots);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_slots <= '0;
      w2_age <= 1'b0;
    end else begin
      w2_slots <= w1_slots;
      w2_age <= w1_age;
    end
  end

  clock_gate u_gate_w2 (
    .clk         (clk),
    .enable      (~rst_n | w1_active),
    .test_enable (scan_en),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge w2_clk) begin
    w2_index <= w1_index;
    w2_taken <= w1_taken;
  end

  // Reset to zero so that the clearing walk writes zero entries through the
  // same data pins.
  always_ff @(posedge w2_clk) begin
    if (!rst_n) begin
      w2_tag_base <= '0;
      w2_alloc <= '0;
      w2_offset <= '0;
      w2_counter <= '0;
      w2_useful <= '0;
    end else begin
      w2_tag_base <= w1_tag_base;
      w2_alloc <= w1_alloc;
      w2_offset <= w1_offset;
      w2_counter <= w1_counter;
      w2_useful <= w1_useful;
    end
  end

  // Entries with the recomputed tag. A new entry starts weak in the
  // direction of the outcome (counter 4 or 3) with its useful bit clear.
  always_comb begin
    for (int j = 0; j < T; j++) begin
      for (int s = 0; s < Slots; s++) begin
        logic [TagWidth-1:0]     tag;
        logic [CounterWidth-1:0] counter;
        logic                    taken;
        taken = w2_taken[s];
        tag = w2_tag_base[j] ^ {w2_offset[OffsetWidth*s +: OffsetWidth], (TagWidth-OffsetWidth)'(0)};
        counter = w2_alloc[j][s] ? {taken, {(CounterWidth-1){~taken}}} : w2_counter[CounterWidth*s +: CounterWidth];
        w2_entries[j][EntryWidth*s +: EntryWidth] = {tag, counter, w2_useful[s] & ~w2_alloc[j][s]};
      end
    end
  end

endmodule
