// Partition of the tagged tables. Each request reads every table way in S2
// with an index formed in S1 from the hashes and the thread's folds, and the
// best local match per slot leaves early in S2 for the top's choice. The end
// slot comes back late in S2 and picks the thread's next folds from
// candidates prepared in S1. Provider details and the checkpoint row follow
// in S3, and updates come back as masked row writes.
module bpu_part
  import bpu_pkg::*;
  import bpu_rev_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [LengthWidth*TablesPerPartition-1:0] hist_len,

  input  logic                                  s1_valid,
  input  logic                                  s1_thread,
  input  logic [IndexWidth-1:0]                 s1_idx_hash,
  input  logic [TagWidth-1:0]                   s1_tag_hash,
  input  logic [Slots-1:0]                      s1_slot_valid,
  input  logic [Slots*OffsetWidth-1:0]          s1_slot_offset,
  input  logic [Slots*TablesPerPartition-1:0]   s1_taps,

  input  logic [IdWidth-1:0]                    s2_id,
  input  logic [Slots:0]                        s2_end,
  output logic [Slots-1:0]                      match_hit,
  output logic [Slots-1:0]                      match_dir,

  output logic [Slots-1:0]                      prov_hit,
  output logic [Slots*LocalTableWidth-1:0]      prov_table,
  output logic [Slots-1:0]                      prov_way,
  output logic [Slots*CounterWidth-1:0]         prov_ctr,
  output logic [Slots-1:0]                      prov_u,
  output logic [Slots-1:0]                      alt_hit,
  output logic [Slots-1:0]                      alt_dir,

  input  logic                                  ck_rd_valid,
  input  logic                                  ck_rd_flush,
  input  logic [IdWidth-1:0]                    ck_rd_id,
  input  logic [IndexWidth-1:0]                 up_idx_hash,
  input  logic [TagWidth-1:0]                   up_tag_hash,
  input  logic [Slots*OffsetWidth-1:0]          up_slot_offset,
  output logic [Slots-1:0]                      cand_valid,

  input  logic                                  wr_valid,
  input  logic                                  wr_age,
  input  logic [IndexWidth-1:0]                 wr_age_row,
  input  logic [Slots-1:0]                      wr_prov,
  input  logic [Slots*LocalTableWidth-1:0]      wr_prov_table,
  input  logic [Slots-1:0]                      wr_prov_way,
  input  logic [Slots*CounterWidth-1:0]         wr_prov_ctr,
  input  logic [Slots-1:0]                      wr_prov_u,
  input  logic [Slots-1:0]                      wr_alloc,
  input  logic [Slots-1:0]                      wr_alloc_taken,

  input  logic                                  fs_valid,
  input  logic                                  fs_thread,
  input  logic [2:0]                            fs_count,
  input  logic                                  fs_last,
  input  logic [Slots*TablesPerPartition-1:0]   fs_taps,

  input  logic                                  scan_en,
  input  logic [1:0]                            scan_in,
  output logic [1:0]                            scan_out
);

  localparam int T = TablesPerPartition;
  localparam int FoldBits = FoldWidth * T;
  localparam int RowBits = FoldBits + CandidateWidth * Slots;

  // chains are stitched after placement
  assign scan_out = '0;

  // clearing walk
  logic                  walking;
  logic [IndexWidth-1:0] walk_row;

  part_walk u_walk (
    .clk      (clk),
    .rst_n    (rst_n),
    .walking  (walking),
    .walk_row (walk_row)
  );

  // S1 to S2
  logic                           s2_clk;
  logic                           s2_valid;
  logic                           s2_lookup;
  logic                           s2_thread;
  logic [TagWidth-1:0]            s2_tag_hash;
  logic [Slots*OffsetWidth-1:0]   s2_offset;

  // a request whose S1 falls in the walk finds no hit and no candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_lookup <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_lookup <= s1_valid & ~walking;
    end
  end

  clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (~rst_n | s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_thread <= s1_thread;
    s2_tag_hash <= s1_tag_hash;
    s2_offset <= s1_slot_offset;
  end

  // update path
  logic                                     load_valid;
  logic                                     load_thread;
  logic [RowBits-1:0]                       ck_row;
  logic [T-1:0][IndexWidth-1:0]             w1_index;
  logic [T-1:0][Ways-1:0][Slots-1:0]        w1_slots;
  logic                                     w1_age;
  logic [T-1:0][IndexWidth-1:0]             w2_index;
  logic [T-1:0][Ways-1:0][Slots-1:0]        w2_slots;
  logic                                     w2_age;
  logic [T-1:0][RowWidth-1:0]               w2_entries;

  part_update u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .walking        (walking),
    .ck_rd_valid    (ck_rd_valid),
    .ck_rd_flush    (ck_rd_flush),
    .ck_rd_thread   (ck_rd_id[IdWidth-1]),
    .load_valid     (load_valid),
    .load_thread    (load_thread),
    .ck_row         (ck_row),
    .up_idx_hash    (up_idx_hash),
    .up_tag_hash    (up_tag_hash),
    .up_slot_offset (up_slot_offset),
    .cand_valid     (cand_valid),
    .wr_valid       (wr_valid),
    .wr_age         (wr_age),
    .wr_age_row     (wr_age_row),
    .wr_prov        (wr_prov),
    .wr_prov_table  (wr_prov_table),
    .wr_prov_way    (wr_prov_way),
    .wr_prov_ctr    (wr_prov_ctr),
    .wr_prov_u      (wr_prov_u),
    .wr_alloc       (wr_alloc),
    .wr_alloc_taken (wr_alloc_taken),
    .w1_index       (w1_index),
    .w1_slots       (w1_slots),
    .w1_age         (w1_age),
    .w2_index       (w2_index),
    .w2_slots       (w2_slots),
    .w2_age         (w2_age),
    .w2_entries     (w2_entries)
  );

  // Fold writers per thread. A flush load or shift of a thread excludes its
  // S2 select, because a squashed request of that thread may still be in S2.
  logic [Threads-1:0]          fold_clk;
  logic [Threads-1:0]          s2_select;
  logic [Threads-1:0]          load_select;
  logic [Threads-1:0]          shift_select;
  logic [Threads-1:0][Slots:0] end_select;

  for (genvar t = 0; t < Threads; t++) begin : g_thread
    logic s2_here;
    logic load_here;
    logic shift_here;

    assign s2_here = s2_valid & (s2_thread == 1'(t));
    assign load_here = load_valid & (load_thread == 1'(t));
    assign shift_here = fs_valid & (fs_thread == 1'(t));

    assign load_select[t] = rst_n & load_here;
    assign shift_select[t] = rst_n & shift_here;
    assign s2_select[t] = rst_n & s2_here & ~load_here & ~shift_here;
    assign end_select[t] = s2_end & {(Slots+1){s2_select[t]}};

    clock_gate u_gate_fold (
      .clk         (clk),
      .enable      (~rst_n | s2_here | load_here | shift_here),
      .test_enable (scan_en),
      .gated_clk   (fold_clk[t])
    );
  end

  // tables
  logic [T-1:0][Slots-1:0]                   table_hit;
  logic [T-1:0][Slots-1:0]                   table_way;
  logic [T-1:0][Slots-1:0][CounterWidth-1:0] table_counter;
  logic [T-1:0][Slots-1:0]                   table_useful;
  logic [T-1:0][Slots-1:0]                   table_taken;
  logic [T-1:0][Slots-1:0][Ways-1:0]         table_free;
  logic [FoldBits-1:0]                       s2_folds;

  for (genvar j = 0; j < T; j++) begin : g_table
    logic [IndexWidth-1:0]         s1_index_fold;
    logic [IndexWidth-1:0]         s1_index;
    logic [FoldWidth-1:0]          s2_fold;
    logic [Ways-1:0][RowWidth-1:0] read_data;
    logic [Ways-1:0][RowWidth-1:0] lookup_data;

    part_fold u_fold (
      .fold_clk      (fold_clk),
      .s2_clk        (s2_clk),
      .length        (hist_len[LengthWidth*j +: LengthWidth]),
      .s1_thread     (s1_thread),
      .s1_slot_valid (s1_slot_valid),
      .s1_taps       (s1_taps[Slots*j +: Slots]),
      .s1_index_fold (s1_index_fold),
      .s2_thread     (s2_thread),
      .s2_select     (s2_select),
      .end_select    (end_select),
      .s2_fold       (s2_fold),
      .load_select   (load_select),
      .load_fold     (ck_row[FoldWidth*j +: FoldWidth]),
      .shift_select  (shift_select),
      .shift_thread  (fs_thread),
      .shift_count   (fs_count),
      .shift_last    (fs_last),
      .shift_taps    (fs_taps[Slots*j +: Slots])
    );

    assign s1_index = s1_idx_hash ^ s1_index_fold;
    assign s2_folds[FoldWidth*j +: FoldWidth] = s2_fold;

    part_table u_table (
      .clk           (clk),
      .read_enable   (s1_valid),
      .read_index    (s1_index),
      .read_data     (read_data),
      .walking       (walking),
      .walk_row      (walk_row),
      .write_index   (w2_index[j]),
      .write_entries (w2_entries[j]),
      .write_slots   (w2_slots[j]),
      .write_age     (w2_age)
    );

    if (Forwarding) begin : g_forward
      part_forward u_forward (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .s2_clk      (s2_clk),
        .s1_index    (s1_index),
        .w1_index    (w1_index[j]),
        .w1_slots    (w1_slots[j]),
        .w1_age      (w1_age),
        .w2_index    (w2_index[j]),
        .w2_slots    (w2_slots[j]),
        .w2_age      (w2_age),
        .w2_entries  (w2_entries[j]),
        .read_data   (read_data),
        .lookup_data (lookup_data)
      );
    end else begin : g_direct
      assign lookup_data = read_data;
    end

    part_compare u_compare (
      .s2_lookup   (s2_lookup),
      .s2_tag_hash (s2_tag_hash),
      .s2_tag_fold (s2_fold[FoldWidth-1:IndexWidth]),
      .s2_offset   (s2_offset),
      .lookup_data (lookup_data),
      .hit         (table_hit[j]),
      .way         (table_way[j]),
      .counter     (table_counter[j]),
      .useful      (table_useful[j]),
      .taken       (table_taken[j]),
      .free        (table_free[j])
    );
  end

  // best match per slot
  logic [Slots-1:0][CandidateWidth-1:0] candidate;

  for (genvar s = 0; s < Slots; s++) begin : g_slot
    logic [T-1:0]                   hit;
    logic [T-1:0]                   way;
    logic [T-1:0][CounterWidth-1:0] counter;
    logic [T-1:0]                   useful;
    logic [T-1:0]                   taken;
    logic [T-1:0][Ways-1:0]         free;

    for (genvar j = 0; j < T; j++) begin : g_table
      assign hit[j] = table_hit[j][s];
      assign way[j] = table_way[j][s];
      assign counter[j] = table_counter[j][s];
      assign useful[j] = table_useful[j][s];
      assign taken[j] = table_taken[j][s];
      assign free[j] = table_free[j][s];
    end

    part_match u_match (
      .clk        (clk),
      .hit        (hit),
      .way        (way),
      .counter    (counter),
      .useful     (useful),
      .taken      (taken),
      .free       (free),
      .match_hit  (match_hit[s]),
      .match_dir  (match_dir[s]),
      .candidate  (candidate[s]),
      .prov_hit   (prov_hit[s]),
      .prov_table (prov_table[LocalTableWidth*s +: LocalTableWidth]),
      .prov_way   (prov_way[s]),
      .prov_ctr   (prov_ctr[CounterWidth*s +: CounterWidth]),
      .prov_u     (prov_u[s]),
      .alt_hit    (alt_hit[s]),
      .alt_dir    (alt_dir[s])
    );
  end

  // checkpoint
  part_checkpoint u_checkpoint (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .s2_valid   (s2_valid),
    .s2_end     (s2_end),
    .s2_id      (s2_id),
    .s2_row     ({candidate, s2_folds}),
    .read_valid (ck_rd_valid),
    .read_id    (ck_rd_id),
    .read_row   (ck_row)
  );

endmodule
