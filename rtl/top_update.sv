// Update pipeline. An accepted update reads the metadata and checkpoint rows in
// R, the cycle after acceptance, or one later when a flush accepted beside it
// takes the shared read port first. It trains from the metadata in R+1, picks
// the allocation partition from the candidates in R+2 and hands the write
// decision to the partitions in R+3; its base write is delayed to land at the
// edge ending R+5 with theirs. An aging step is an update slot of its own.
module top_update
  import bpu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             upd_valid,
  output logic                             upd_ready,
  input  logic [IdWidth-1:0]               upd_id,
  input  logic [PcWidth-1:0]               upd_pc,
  input  logic [Slots*OffsetWidth-1:0]     upd_slot_offset,
  input  logic [Slots-1:0]                 upd_slot_valid,
  input  logic [Slots-1:0]                 upd_taken,
  output logic                             update_accept,
  input  logic                             flush_accept,
  input  logic [IdWidth-1:0]               flush_id,
  input  logic                             walk_active,
  input  logic                             walk_last,
  input  logic                             update_enable,
  input  logic                             age_enable,
  input  logic [15:0]                      age_period,
  output logic                             read_valid,
  output logic                             read_flush,
  output logic [IdWidth-1:0]               read_id,
  input  logic [MetaTotalLsb-1:0]          metadata,
  output logic [IndexWidth-1:0]            up_idx_hash,
  output logic [TagWidth-1:0]              up_tag_hash,
  output logic [Slots*OffsetWidth-1:0]     up_slot_offset,
  input  logic [Slots-1:0]                 cand_valid [Partitions],
  output logic                             wr_valid,
  output logic                             wr_age,
  output logic [IndexWidth-1:0]            wr_age_row,
  output logic [Slots-1:0]                 wr_prov [Partitions],
  output logic [Slots*LocalTableWidth-1:0] wr_prov_table,
  output logic [Slots-1:0]                 wr_prov_way,
  output logic [Slots*CounterWidth-1:0]    wr_prov_ctr,
  output logic [Slots-1:0]                 wr_prov_u,
  output logic [Slots-1:0]                 wr_alloc [Partitions],
  output logic [Slots-1:0]                 wr_alloc_taken,
  output logic [Slots-1:0]                 base_write,
  output logic [IndexWidth-1:0]            base_row,
  output logic [ColumnWidth-1:0]           base_column,
  output logic [Slots*BaseWidth-1:0]       base_counter,
  output logic                             mispredict_event,
  output logic [2:0]                       alloc_count
);

  localparam int PartitionWidth = 2;
  localparam int BaseDelay = 3;

  // acceptance and hold
  logic [IndexWidth-1:0]         accept_index;
  logic [TagWidth-1:0]           accept_tag;
  logic [ColumnWidth-1:0]        accept_column;
  logic                          hold_clk;
  logic                          hold_wait;
  logic [IdWidth-1:0]            hold_id;
  logic [IndexWidth-1:0]         hold_index;
  logic [TagWidth-1:0]           hold_tag;
  logic [ColumnWidth-1:0]        hold_column;
  logic [Slots*OffsetWidth-1:0]  hold_offset;
  logic [Slots-1:0]              hold_slot_valid;
  logic [Slots-1:0]              hold_taken;

  // R+1
  logic                          update_read;
  logic                          train_clk;
  logic                          train_valid;
  logic [ColumnWidth-1:0]        train_column;
  logic [Slots-1:0]              train_slot_valid;
  logic [Slots-1:0]              train_taken;
  logic [Slots-1:0]              provider_write;
  logic [Slots-1:0]              base_train;
  logic [Slots-1:0]              wrong;
  logic [PartitionWidth-1:0]     start_partition [Slots];
  logic [LocalTableWidth-1:0]    local_table [Slots];
  logic [CounterWidth-1:0]       new_counter [Slots];
  logic [Slots-1:0]              new_useful;
  logic [Slots-1:0]              provider_way;
  logic [BaseWidth-1:0]          new_base [Slots];

  // R+2
  logic                          decide_clk;
  logic                          decide_valid;
  logic [Slots-1:0]              decide_provider;
  logic [Slots-1:0]              decide_base;
  logic [Slots-1:0]              decide_wrong;
  logic [PartitionWidth-1:0]     decide_start [Slots];
  logic [Slots*LocalTableWidth-1:0] decide_table;
  logic [Slots-1:0]              decide_way;
  logic [Slots*CounterWidth-1:0] decide_counter;
  logic [Slots-1:0]              decide_useful;
  logic [Slots-1:0]              decide_taken;
  logic [IndexWidth-1:0]         decide_row;
  logic [ColumnWidth-1:0]        decide_column;
  logic [Slots*BaseWidth-1:0]    decide_base_counter;
  logic                          writing;
  logic [Slots-1:0]              allocate_found;
  logic [PartitionWidth-1:0]     allocate_partition [Slots];

  // R+3 to R+5
  logic                          write_clk;
  logic [Slots-1:0]              base_pending [BaseDelay];
  logic [IndexWidth-1:0]         base_pending_row [BaseDelay];
  logic [ColumnWidth-1:0]        base_pending_column [BaseDelay];
  logic [Slots*BaseWidth-1:0]    base_pending_counter [BaseDelay];
  logic [Slots-1:0]              allocated;

  // aging
  logic [15:0]                   age_timer;
  logic                          age_running;
  logic                          age_due;
  logic                          age_owed;
  logic                          both_accepted;
  logic                          age_step;
  logic [3:0]                    age_pending;

  assign update_accept = upd_valid && upd_ready;
  assign both_accepted = update_accept && flush_accept;

  top_pc_hash u_hash (
    .pc         (upd_pc),
    .index_hash (accept_index),
    .tag_hash   (accept_tag),
    .column     (accept_column)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (update_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_id <= upd_id;
    hold_index <= accept_index;
    hold_tag <= accept_tag;
    hold_column <= accept_column;
    hold_offset <= upd_slot_offset;
    hold_slot_valid <= upd_slot_valid;
    hold_taken <= upd_taken;
  end

  // shared read port, flush first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_wait <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      hold_wait <= both_accepted;
      read_valid <= flush_accept || update_accept || hold_wait;
    end
  end

  always_ff @(posedge clk) begin
    read_flush <= flush_accept;
    if (flush_accept) begin
      read_id <= flush_id;
    end else if (update_accept) begin
      read_id <= upd_id;
    end else begin
      read_id <= hold_id;
    end
  end

  // R+1: training from the metadata
  assign update_read = read_valid && !read_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_valid <= 1'b0;
    end else begin
      train_valid <= update_read;
    end
  end

  clock_gate u_train_gate (
    .clk         (clk),
    .enable      (update_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (train_clk)
  );

  always_ff @(posedge train_clk) begin
    up_idx_hash <= hold_index;
    up_tag_hash <= hold_tag;
    up_slot_offset <= hold_offset;
    train_column <= hold_column;
    train_slot_valid <= hold_slot_valid;
    train_taken <= hold_taken;
  end

  // counters move one step towards the outcome and saturate
  function automatic logic [CounterWidth-1:0] counter_step(input logic [CounterWidth-1:0] value, input logic up);
    if (up) begin
      return (value == '1) ? value : value + 1'b1;
    end
    return (value == '0) ? value : value - 1'b1;
  endfunction

  function automatic logic [BaseWidth-1:0] base_step(input logic [BaseWidth-1:0] value, input logic up);
    if (up) begin
      return (value == '1) ? value : value + 1'b1;
    end
    return (value == '0) ? value : value - 1'b1;
  endfunction

  function automatic logic [PartitionWidth-1:0] partition_of(input logic [TableWidth-1:0] table_number);
    logic [PartitionWidth-1:0] part;

    part = '0;
    for (int lower = 1; lower < Partitions; lower++) begin
      if (table_number >= TableWidth'(lower * TablesPerPartition)) begin
        part = PartitionWidth'(lower);
      end
    end
    return part;
  endfunction

  for (genvar slot = 0; slot < Slots; slot++) begin : g_train
    logic [TableWidth-1:0]   table_number;
    logic [PartitionWidth-1:0] provider_partition;
    logic                    way;
    logic [CounterWidth-1:0] counter;
    logic                    useful;
    logic                    alternate;
    logic [BaseWidth-1:0]    base;
    logic                    present;
    logic                    prediction;
    logic                    outcome;

    assign {table_number, way, counter, useful} = metadata[ProviderWidth*slot+:ProviderWidth];
    assign alternate = metadata[MetaAltLsb+slot];
    assign base = metadata[MetaBaseLsb+BaseWidth*slot+:BaseWidth];
    assign outcome = train_taken[slot];
    assign present = table_number != TableWidth'(NoProvider);
    assign prediction = present ? counter[CounterWidth-1] : base[BaseWidth-1];

    assign provider_write[slot] = train_slot_valid[slot] && present;
    assign base_train[slot] = train_slot_valid[slot] && !present;
    assign wrong[slot] = train_slot_valid[slot] && (prediction != outcome);
    assign provider_way[slot] = way;

    assign new_counter[slot] = counter_step(counter, outcome);
    assign new_base[slot] = base_step(base, outcome);
    assign new_useful[slot] = (counter[CounterWidth-1] != alternate) ? (counter[CounterWidth-1] == outcome) : useful;

    // allocation starts at the provider's partition, or at 0 without one
    assign provider_partition = partition_of(table_number);
    assign start_partition[slot] = present ? provider_partition : '0;
    assign local_table[slot] = LocalTableWidth'(table_number - TableWidth'(provider_partition * TablesPerPartition));
  end

  // R+2: allocation choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= train_valid;
    end
  end

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (train_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_provider <= provider_write;
    decide_base <= base_train;
    decide_wrong <= wrong;
    decide_taken <= train_taken;
    decide_row <= up_idx_hash;
    decide_column <= train_column;
    decide_way <= provider_way;
    for (int slot = 0; slot < Slots; slot++) begin
      decide_start[slot] <= start_partition[slot];
      decide_table[LocalTableWidth*slot+:LocalTableWidth] <= local_table[slot];
      decide_counter[CounterWidth*slot+:CounterWidth] <= new_counter[slot];
      decide_useful[slot] <= new_useful[slot];
      decide_base_counter[BaseWidth*slot+:BaseWidth] <= new_base[slot];
    end
  end

  assign writing = decide_valid && update_enable;

  // lowest partition with a candidate at or above the start
  always_comb begin
    for (int slot = 0; slot < Slots; slot++) begin
      allocate_found[slot] = 1'b0;
      allocate_partition[slot] = '0;
      for (int part = Partitions - 1; part >= 0; part--) begin
        if ((PartitionWidth'(part) >= decide_start[slot]) && cand_valid[part][slot]) begin
          allocate_found[slot] = 1'b1;
          allocate_partition[slot] = PartitionWidth'(part);
        end
      end
    end
  end

  // R+3: write decision to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      mispredict_event <= 1'b0;
      for (int part = 0; part < Partitions; part++) begin
        wr_prov[part] <= '0;
        wr_alloc[part] <= '0;
      end
    end else begin
      wr_valid <= writing;
      mispredict_event <= decide_valid && (decide_wrong != '0);
      for (int part = 0; part < Partitions; part++) begin
        for (int slot = 0; slot < Slots; slot++) begin
          wr_prov[part][slot] <= writing && decide_provider[slot] && (decide_start[slot] == PartitionWidth'(part));
          wr_alloc[part][slot] <= writing && decide_wrong[slot] && allocate_found[slot] && (allocate_partition[slot] == PartitionWidth'(part));
        end
      end
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (decide_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_prov_table <= decide_table;
    wr_prov_way <= decide_way;
    wr_prov_ctr <= decide_counter;
    wr_prov_u <= decide_useful;
    wr_alloc_taken <= decide_taken;
  end

  always_comb begin
    allocated = '0;
    alloc_count = '0;
    for (int part = 0; part < Partitions; part++) begin
      allocated = allocated | wr_alloc[part];
    end
    for (int slot = 0; slot < Slots; slot++) begin
      alloc_count = alloc_count + 3'(allocated[slot]);
    end
  end

  // R+3 to R+5: base write delay
  for (genvar stage = 0; stage < BaseDelay; stage++) begin : g_base
    logic [Slots-1:0]           write_in;
    logic [IndexWidth-1:0]      row_in;
    logic [ColumnWidth-1:0]     column_in;
    logic [Slots*BaseWidth-1:0] counter_in;
    logic                       stage_clk;
    logic [Slots-1:0]           write;
    logic [IndexWidth-1:0]      row;
    logic [ColumnWidth-1:0]     column;
    logic [Slots*BaseWidth-1:0] counter;

    if (stage == 0) begin : g_first
      assign write_in = {Slots{writing}} & decide_base;
      assign row_in = decide_row;
      assign column_in = decide_column;
      assign counter_in = decide_base_counter;
    end else begin : g_next
      assign write_in = base_pending[stage-1];
      assign row_in = base_pending_row[stage-1];
      assign column_in = base_pending_column[stage-1];
      assign counter_in = base_pending_counter[stage-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write <= '0;
      end else begin
        write <= write_in;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_in != '0) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      row <= row_in;
      column <= column_in;
      counter <= counter_in;
    end

    assign base_pending[stage] = write;
    assign base_pending_row[stage] = row;
    assign base_pending_column[stage] = column;
    assign base_pending_counter[stage] = counter;
  end

  assign base_write = base_pending[BaseDelay-1];
  assign base_row = base_pending_row[BaseDelay-1];
  assign base_column = base_pending_column[BaseDelay-1];
  assign base_counter = base_pending_counter[BaseDelay-1];

  // aging: a step in cycle c writes at the edge ending c+6, like an update accepted in c
  assign age_running = age_enable && (age_period != '0) && !walk_active;
  assign age_due = age_running && ((age_timer + 1'b1) >= age_period);

  always_ff @(posedge clk) begin
    if (!rst_n || !age_running || age_due) begin
      age_timer <= '0;
    end else begin
      age_timer <= age_timer + 1'b1;
    end
  end

  // A step due right after an update that waits for the read port would meet
  // that update at the write stage, so it moves one cycle later.
  assign age_step = (age_due || age_owed) && !both_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_owed <= 1'b0;
      age_pending <= '0;
      wr_age <= 1'b0;
      wr_age_row <= '0;
    end else begin
      age_owed <= (age_due || age_owed) && both_accepted;
      age_pending <= {age_pending[2:0], age_step};
      wr_age <= age_pending[3];
      if (wr_age) begin
        wr_age_row <= wr_age_row + 1'b1;
      end
    end
  end

  // ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= !(walk_active && !walk_last) && !age_step && !both_accepted;
    end
  end

endmodule
