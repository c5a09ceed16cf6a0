// Erice-BPU top: four partitions of tagged tables around the request and
// prediction ports, the thread histories, the base predictor, the update
// metadata, the update and flush pipelines and the register port. The S2 loop
// passes through the top once, from the partitions' matches through the choice
// and slot chain back to their end-slot inputs. Only the S3 registers load from
// it here, because the 768-bit history shift waits until S3.
module bpu_top
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic        req_thread,
  input  logic [47:5] req_pc,
  input  logic [3:0]  req_slot_valid,
  input  logic [19:0] req_slot_offset,
  output logic        pred_valid,
  output logic [5:0]  pred_id,
  output logic [3:0]  pred_dir,
  output logic        pred_taken,
  output logic [1:0]  pred_slot,
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [5:0]  upd_id,
  input  logic [47:5] upd_pc,
  input  logic [19:0] upd_slot_offset,
  input  logic [3:0]  upd_slot_valid,
  input  logic [3:0]  upd_taken,
  input  logic        fl_valid,
  output logic        fl_ready,
  input  logic [5:0]  fl_id,
  input  logic [1:0]  fl_slot,
  input  logic        fl_taken,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int PartitionTaps = 4 * TablesPerPartition;

  logic                             core_rst_n;

  // request stages
  logic                             s1_valid;
  logic                             s1_thread;
  logic [IndexWidth-1:0]            s1_idx_hash;
  logic [TagWidth-1:0]              s1_tag_hash;
  logic [Slots-1:0]                 s1_slot_valid;
  logic [Slots*OffsetWidth-1:0]     s1_slot_offset;
  logic [4*Tables-1:0]              s1_taps;
  logic                             s2_live;
  logic [IdWidth-1:0]               s2_id;
  logic [Slots-1:0]                 s2_slot_valid;
  logic [ColumnWidth-1:0]           s2_column;
  logic                             s2_walk;
  logic [Slots*BaseWidth-1:0]       s2_base;
  logic [Slots:0]                   s2_end;
  logic [Slots-1:0]                 s3_slot_valid;
  logic [Slots*BaseWidth-1:0]       s3_base;
  logic                             s3_tagged;
  logic [ShiftTotalWidth-1:0]       s3_total;
  logic [2:0]                       s3_count;
  logic [MetaWidth-1:0]             metadata_row;
  logic                             alternation_event;
  logic                             restore_event;

  // partitions
  logic [LengthWidth*TablesPerPartition-1:0] hist_len [Partitions];
  logic [Slots-1:0]                 match_hit [Partitions];
  logic [Slots-1:0]                 match_dir [Partitions];
  logic [Slots-1:0]                 prov_hit [Partitions];
  logic [Slots*LocalTableWidth-1:0] prov_table [Partitions];
  logic [Slots-1:0]                 prov_way [Partitions];
  logic [Slots*CounterWidth-1:0]    prov_ctr [Partitions];
  logic [Slots-1:0]                 prov_u [Partitions];
  logic [Slots-1:0]                 alt_hit [Partitions];
  logic [Slots-1:0]                 alt_dir [Partitions];
  logic [Slots-1:0]                 cand_valid [Partitions];
  logic [Slots-1:0]                 wr_prov [Partitions];
  logic [Slots-1:0]                 wr_alloc [Partitions];

  // histories
  logic [ShiftTotalWidth-1:0]       shift_total [Threads];
  logic [4*Tables-1:0]              fs_taps;

  // base predictor and metadata macros
  logic [63:0]                      base_read_data [Slots];
  logic [Slots-1:0]                 base_write_enable;
  logic [IndexWidth-1:0]            base_write_address;
  logic [63:0]                      base_write_data [Slots];
  logic [63:0]                      base_write_mask;
  logic [Slots-1:0]                 base_update_write;
  logic [IndexWidth-1:0]            base_update_row;
  logic [ColumnWidth-1:0]           base_update_column;
  logic [Slots*BaseWidth-1:0]       base_update_counter;
  logic                             walk_active;
  logic                             walk_last;
  logic [MetaWidth-1:0]             metadata_read;

  // update and flush
  logic                             update_accept;
  logic                             flush_accept;
  logic                             read_valid;
  logic                             read_flush;
  logic [IdWidth-1:0]               read_id;
  logic [IndexWidth-1:0]            up_idx_hash;
  logic [TagWidth-1:0]              up_tag_hash;
  logic [Slots*OffsetWidth-1:0]     up_slot_offset;
  logic                             wr_valid;
  logic                             wr_age;
  logic [IndexWidth-1:0]            wr_age_row;
  logic [Slots*LocalTableWidth-1:0] wr_prov_table;
  logic [Slots-1:0]                 wr_prov_way;
  logic [Slots*CounterWidth-1:0]    wr_prov_ctr;
  logic [Slots-1:0]                 wr_prov_u;
  logic [Slots-1:0]                 wr_alloc_taken;
  logic                             mispredict_event;
  logic [2:0]                       alloc_count;
  logic                             restore_busy;
  logic                             restore_valid;
  logic                             restore_thread;
  logic [ShiftTotalWidth-1:0]       restore_distance;
  logic [ShiftTotalWidth-1:0]       restore_total;
  logic                             fs_valid;
  logic                             fs_thread;
  logic [2:0]                       fs_count;
  logic                             fs_last;

  // register port
  logic                             access;
  logic [31:0]                      read_value;
  logic                             tagged_enable;
  logic                             update_enable;
  logic                             age_enable;
  logic [15:0]                      age_period;

  // core reset
  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // S0 to S2 request
  top_request u_request (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_thread        (req_thread),
    .req_pc            (req_pc),
    .req_slot_valid    (req_slot_valid),
    .req_slot_offset   (req_slot_offset),
    .flush_accept      (flush_accept),
    .flush_thread      (fl_id[IdWidth-1]),
    .flush_sequence    (fl_id[SequenceWidth-1:0]),
    .restore_busy      (restore_busy),
    .restore_thread    (restore_thread),
    .walk_active       (walk_active),
    .s1_valid          (s1_valid),
    .s1_thread         (s1_thread),
    .s1_idx_hash       (s1_idx_hash),
    .s1_tag_hash       (s1_tag_hash),
    .s1_slot_valid     (s1_slot_valid),
    .s1_slot_offset    (s1_slot_offset),
    .s2_live           (s2_live),
    .s2_id             (s2_id),
    .s2_slot_valid     (s2_slot_valid),
    .s2_column         (s2_column),
    .s2_walk           (s2_walk),
    .alternation_event (alternation_event),
    .restore_event     (restore_event)
  );

  // histories and taps
  top_history u_history (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .block_valid        (pred_valid),
    .block_thread       (pred_id[IdWidth-1]),
    .block_count        (s3_count),
    .block_last         (pred_taken),
    .restore_valid      (restore_valid),
    .restore_thread     (restore_thread),
    .restore_distance   (restore_distance),
    .restore_total      (restore_total),
    .flush_shift_valid  (fs_valid),
    .flush_shift_thread (fs_thread),
    .flush_shift_count  (fs_count),
    .flush_shift_last   (fs_last),
    .s1_thread          (s1_thread),
    .s1_taps            (s1_taps),
    .fs_taps            (fs_taps),
    .shift_total        (shift_total)
  );

  // S2 choice and slot chain
  top_choice u_choice (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tagged_enable (tagged_enable),
    .s2_live       (s2_live),
    .s2_id         (s2_id),
    .s2_slot_valid (s2_slot_valid),
    .s2_base       (s2_base),
    .shift_total   (shift_total),
    .match_hit     (match_hit),
    .match_dir     (match_dir),
    .s2_end        (s2_end),
    .pred_valid    (pred_valid),
    .pred_id       (pred_id),
    .pred_dir      (pred_dir),
    .pred_taken    (pred_taken),
    .pred_slot     (pred_slot),
    .s3_slot_valid (s3_slot_valid),
    .s3_base       (s3_base),
    .s3_tagged     (s3_tagged),
    .s3_total      (s3_total),
    .s3_count      (s3_count)
  );

  // S3 metadata row
  top_metadata u_metadata_row (
    .s3_tagged     (s3_tagged),
    .s3_base       (s3_base),
    .s3_total      (s3_total),
    .s3_slot_valid (s3_slot_valid),
    .prov_hit      (prov_hit),
    .prov_table    (prov_table),
    .prov_way      (prov_way),
    .prov_ctr      (prov_ctr),
    .prov_u        (prov_u),
    .alt_hit       (alt_hit),
    .alt_dir       (alt_dir),
    .row           (metadata_row)
  );

  sram_64x64 u_metadata (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_id),
    .read_data     (metadata_read),
    .write_enable  (pred_valid),
    .write_address (pred_id),
    .write_data    (metadata_row),
    .write_mask    ('1)
  );

  // base predictor
  top_base u_base (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .read_data      (base_read_data),
    .s2_column      (s2_column),
    .s2_walk        (s2_walk),
    .s2_base        (s2_base),
    .update_write   (base_update_write),
    .update_row     (base_update_row),
    .update_column  (base_update_column),
    .update_counter (base_update_counter),
    .write_enable   (base_write_enable),
    .write_address  (base_write_address),
    .write_data     (base_write_data),
    .write_mask     (base_write_mask),
    .walk_active    (walk_active),
    .walk_last      (walk_last)
  );

  sram_128x64 u_base_0 (
    .clk           (clk),
    .read_enable   (s1_valid),
    .read_address  (s1_idx_hash),
    .read_data     (base_read_data[0]),
    .write_enable  (base_write_enable[0]),
    .write_address (base_write_address),
    .write_data    (base_write_data[0]),
    .write_mask    (base_write_mask)
  );

  sram_128x64 u_base_1 (
    .clk           (clk),
    .read_enable   (s1_valid),
    .read_address  (s1_idx_hash),
    .read_data     (base_read_data[1]),
    .write_enable  (base_write_enable[1]),
    .write_address (base_write_address),
    .write_data    (base_write_data[1]),
    .write_mask    (base_write_mask)
  );

  sram_128x64 u_base_2 (
    .clk           (clk),
    .read_enable   (s1_valid),
    .read_address  (s1_idx_hash),
    .read_data     (base_read_data[2]),
    .write_enable  (base_write_enable[2]),
    .write_address (base_write_address),
    .write_data    (base_write_data[2]),
    .write_mask    (base_write_mask)
  );

  sram_128x64 u_base_3 (
    .clk           (clk),
    .read_enable   (s1_valid),
    .read_address  (s1_idx_hash),
    .read_data     (base_read_data[3]),
    .write_enable  (base_write_enable[3]),
    .write_address (base_write_address),
    .write_data    (base_write_data[3]),
    .write_mask    (base_write_mask)
  );

  // update pipeline
  top_update u_update (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_id           (upd_id),
    .upd_pc           (upd_pc),
    .upd_slot_offset  (upd_slot_offset),
    .upd_slot_valid   (upd_slot_valid),
    .upd_taken        (upd_taken),
    .update_accept    (update_accept),
    .flush_accept     (flush_accept),
    .flush_id         (fl_id),
    .walk_active      (walk_active),
    .walk_last        (walk_last),
    .update_enable    (update_enable),
    .age_enable       (age_enable),
    .age_period       (age_period),
    .read_valid       (read_valid),
    .read_flush       (read_flush),
    .read_id          (read_id),
    .metadata         (metadata_read[MetaTotalLsb-1:0]),
    .up_idx_hash      (up_idx_hash),
    .up_tag_hash      (up_tag_hash),
    .up_slot_offset   (up_slot_offset),
    .cand_valid       (cand_valid),
    .wr_valid         (wr_valid),
    .wr_age           (wr_age),
    .wr_age_row       (wr_age_row),
    .wr_prov          (wr_prov),
    .wr_prov_table    (wr_prov_table),
    .wr_prov_way      (wr_prov_way),
    .wr_prov_ctr      (wr_prov_ctr),
    .wr_prov_u        (wr_prov_u),
    .wr_alloc         (wr_alloc),
    .wr_alloc_taken   (wr_alloc_taken),
    .base_write       (base_update_write),
    .base_row         (base_update_row),
    .base_column      (base_update_column),
    .base_counter     (base_update_counter),
    .mispredict_event (mispredict_event),
    .alloc_count      (alloc_count)
  );

  // flush pipeline
  top_flush u_flush (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .fl_valid         (fl_valid),
    .fl_ready         (fl_ready),
    .fl_id            (fl_id),
    .fl_slot          (fl_slot),
    .fl_taken         (fl_taken),
    .flush_accept     (flush_accept),
    .walk_active      (walk_active),
    .walk_last        (walk_last),
    .block_total      (metadata_read[MetaTotalLsb+:ShiftTotalWidth]),
    .block_slot_valid (metadata_read[MetaMaskLsb+:Slots]),
    .shift_total      (shift_total),
    .restore_busy     (restore_busy),
    .restore_valid    (restore_valid),
    .restore_thread   (restore_thread),
    .restore_distance (restore_distance),
    .restore_total    (restore_total),
    .fs_valid         (fs_valid),
    .fs_thread        (fs_thread),
    .fs_count         (fs_count),
    .fs_last          (fs_last)
  );

  // registers and counters
  top_config u_config (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access            (access),
    .cfg_write         (cfg_write),
    .word              (cfg_addr[7:2]),
    .write_data        (cfg_wdata[15:0]),
    .read_value        (read_value),
    .pred_event        (pred_valid),
    .update_event      (update_accept),
    .mispredict_event  (mispredict_event),
    .flush_event       (flush_accept),
    .alloc_count       (alloc_count),
    .alternation_event (alternation_event),
    .restore_event     (restore_event),
    .walk_done         (!walk_active),
    .tagged_enable     (tagged_enable),
    .update_enable     (update_enable),
    .age_enable        (age_enable),
    .age_period        (age_period)
  );

  top_config_port u_config_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .core_rst_n (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .read_value (read_value),
    .access     (access),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // history length tie-offs
  for (genvar part = 0; part < Partitions; part++) begin : g_length
    for (genvar local_table = 0; local_table < TablesPerPartition; local_table++) begin : g_table
      assign hist_len[part][LengthWidth*local_table+:LengthWidth] = LengthWidth'(history_length(part * TablesPerPartition + local_table));
    end
  end

  // partitions
  bpu_part u_part0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hist_len       (hist_len[0]),
    .s1_valid       (s1_valid),
    .s1_thread      (s1_thread),
    .s1_idx_hash    (s1_idx_hash),
    .s1_tag_hash    (s1_tag_hash),
    .s1_slot_valid  (s1_slot_valid),
    .s1_slot_offset (s1_slot_offset),
    .s1_taps        (s1_taps[0*PartitionTaps+:PartitionTaps]),
    .s2_id          (s2_id),
    .s2_end         (s2_end),
    .match_hit      (match_hit[0]),
    .match_dir      (match_dir[0]),
    .prov_hit       (prov_hit[0]),
    .prov_table     (prov_table[0]),
    .prov_way       (prov_way[0]),
    .prov_ctr       (prov_ctr[0]),
    .prov_u         (prov_u[0]),
    .alt_hit        (alt_hit[0]),
    .alt_dir        (alt_dir[0]),
    .ck_rd_valid    (read_valid),
    .ck_rd_flush    (read_flush),
    .ck_rd_id       (read_id),
    .up_idx_hash    (up_idx_hash),
    .up_tag_hash    (up_tag_hash),
    .up_slot_offset (up_slot_offset),
    .cand_valid     (cand_valid[0]),
    .wr_valid       (wr_valid),
    .wr_age         (wr_age),
    .wr_age_row     (wr_age_row),
    .wr_prov        (wr_prov[0]),
    .wr_prov_table  (wr_prov_table),
    .wr_prov_way    (wr_prov_way),
    .wr_prov_ctr    (wr_prov_ctr),
    .wr_prov_u      (wr_prov_u),
    .wr_alloc       (wr_alloc[0]),
    .wr_alloc_taken (wr_alloc_taken),
    .fs_valid       (fs_valid),
    .fs_thread      (fs_thread),
    .fs_count       (fs_count),
    .fs_last        (fs_last),
    .fs_taps        (fs_taps[0*PartitionTaps+:PartitionTaps]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  bpu_part u_part1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hist_len       (hist_len[1]),
    .s1_valid       (s1_valid),
    .s1_thread      (s1_thread),
    .s1_idx_hash    (s1_idx_hash),
    .s1_tag_hash    (s1_tag_hash),
    .s1_slot_valid  (s1_slot_valid),
    .s1_slot_offset (s1_slot_offset),
    .s1_taps        (s1_taps[1*PartitionTaps+:PartitionTaps]),
    .s2_id          (s2_id),
    .s2_end         (s2_end),
    .match_hit      (match_hit[1]),
    .match_dir      (match_dir[1]),
    .prov_hit       (prov_hit[1]),
    .prov_table     (prov_table[1]),
    .prov_way       (prov_way[1]),
    .prov_ctr       (prov_ctr[1]),
    .prov_u         (prov_u[1]),
    .alt_hit        (alt_hit[1]),
    .alt_dir        (alt_dir[1]),
    .ck_rd_valid    (read_valid),
    .ck_rd_flush    (read_flush),
    .ck_rd_id       (read_id),
    .up_idx_hash    (up_idx_hash),
    .up_tag_hash    (up_tag_hash),
    .up_slot_offset (up_slot_offset),
    .cand_valid     (cand_valid[1]),
    .wr_valid       (wr_valid),
    .wr_age         (wr_age),
    .wr_age_row     (wr_age_row),
    .wr_prov        (wr_prov[1]),
    .wr_prov_table  (wr_prov_table),
    .wr_prov_way    (wr_prov_way),
    .wr_prov_ctr    (wr_prov_ctr),
    .wr_prov_u      (wr_prov_u),
    .wr_alloc       (wr_alloc[1]),
    .wr_alloc_taken (wr_alloc_taken),
    .fs_valid       (fs_valid),
    .fs_thread      (fs_thread),
    .fs_count       (fs_count),
    .fs_last        (fs_last),
    .fs_taps        (fs_taps[1*PartitionTaps+:PartitionTaps]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  bpu_part u_part2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hist_len       (hist_len[2]),
    .s1_valid       (s1_valid),
    .s1_thread      (s1_thread),
    .s1_idx_hash    (s1_idx_hash),
    .s1_tag_hash    (s1_tag_hash),
    .s1_slot_valid  (s1_slot_valid),
    .s1_slot_offset (s1_slot_offset),
    .s1_taps        (s1_taps[2*PartitionTaps+:PartitionTaps]),
    .s2_id          (s2_id),
    .s2_end         (s2_end),
    .match_hit      (match_hit[2]),
    .match_dir      (match_dir[2]),
    .prov_hit       (prov_hit[2]),
    .prov_table     (prov_table[2]),
    .prov_way       (prov_way[2]),
    .prov_ctr       (prov_ctr[2]),
    .prov_u         (prov_u[2]),
    .alt_hit        (alt_hit[2]),
    .alt_dir        (alt_dir[2]),
    .ck_rd_valid    (read_valid),
    .ck_rd_flush    (read_flush),
    .ck_rd_id       (read_id),
    .up_idx_hash    (up_idx_hash),
    .up_tag_hash    (up_tag_hash),
    .up_slot_offset (up_slot_offset),
    .cand_valid     (cand_valid[2]),
    .wr_valid       (wr_valid),
    .wr_age         (wr_age),
    .wr_age_row     (wr_age_row),
    .wr_prov        (wr_prov[2]),
    .wr_prov_table  (wr_prov_table),
    .wr_prov_way    (wr_prov_way),
    .wr_prov_ctr    (wr_prov_ctr),
    .wr_prov_u      (wr_prov_u),
    .wr_alloc       (wr_alloc[2]),
    .wr_alloc_taken (wr_alloc_taken),
    .fs_valid       (fs_valid),
    .fs_thread      (fs_thread),
    .fs_count       (fs_count),
    .fs_last        (fs_last),
    .fs_taps        (fs_taps[2*PartitionTaps+:PartitionTaps]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  bpu_part u_part3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hist_len       (hist_len[3]),
    .s1_valid       (s1_valid),
    .s1_thread      (s1_thread),
    .s1_idx_hash    (s1_idx_hash),
    .s1_tag_hash    (s1_tag_hash),
    .s1_slot_valid  (s1_slot_valid),
    .s1_slot_offset (s1_slot_offset),
    .s1_taps        (s1_taps[3*PartitionTaps+:PartitionTaps]),
    .s2_id          (s2_id),
    .s2_end         (s2_end),
    .match_hit      (match_hit[3]),
    .match_dir      (match_dir[3]),
    .prov_hit       (prov_hit[3]),
    .prov_table     (prov_table[3]),
    .prov_way       (prov_way[3]),
    .prov_ctr       (prov_ctr[3]),
    .prov_u         (prov_u[3]),
    .alt_hit        (alt_hit[3]),
    .alt_dir        (alt_dir[3]),
    .ck_rd_valid    (read_valid),
    .ck_rd_flush    (read_flush),
    .ck_rd_id       (read_id),
    .up_idx_hash    (up_idx_hash),
    .up_tag_hash    (up_tag_hash),
    .up_slot_offset (up_slot_offset),
    .cand_valid     (cand_valid[3]),
    .wr_valid       (wr_valid),
    .wr_age         (wr_age),
    .wr_age_row     (wr_age_row),
    .wr_prov        (wr_prov[3]),
    .wr_prov_table  (wr_prov_table),
    .wr_prov_way    (wr_prov_way),
    .wr_prov_ctr    (wr_prov_ctr),
    .wr_prov_u      (wr_prov_u),
    .wr_alloc       (wr_alloc[3]),
    .wr_alloc_taken (wr_alloc_taken),
    .fs_valid       (fs_valid),
    .fs_thread      (fs_thread),
    .fs_count       (fs_count),
    .fs_last        (fs_last),
    .fs_taps        (fs_taps[3*PartitionTaps+:PartitionTaps]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[9:8] = 2'b00;

endmodule
