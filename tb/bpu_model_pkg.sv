// Reference model of bpu_top, transaction level and cycle-exact at the ports.
package bpu_model_pkg;

  localparam int Slots = 4;
  localparam int Partitions = 4;
  localparam int MaxTables = 20;
  localparam int Rows = 128;
  localparam int HistoryBits = 768;
  localparam int VisibleBits = 640;
  localparam int NoProvider = 31;
  localparam int WalkCycles = 128;
  localparam int RingCycles = 4096;

  // register map
  localparam bit [7:0] AddressControl = 8'h00;
  localparam bit [7:0] AddressAgePeriod = 8'h04;
  localparam bit [7:0] AddressStatus = 8'h08;
  localparam bit [7:0] AddressPredictions = 8'h0C;
  localparam bit [7:0] AddressUpdates = 8'h10;
  localparam bit [7:0] AddressMispredictions = 8'h14;
  localparam bit [7:0] AddressFlushes = 8'h18;
  localparam bit [7:0] AddressAllocations = 8'h1C;
  localparam bit [7:0] AddressRevision = 8'h20;

  localparam int CounterPredictions = 0;
  localparam int CounterUpdates = 1;
  localparam int CounterMispredictions = 2;
  localparam int CounterFlushes = 3;
  localparam int CounterAllocations = 4;
  localparam int Counters = 5;

  // hashes
  function automatic bit [6:0] index_hash(bit [42:0] p);
    return p[6:0] ^ p[13:7] ^ p[20:14] ^ p[27:21] ^ p[34:28] ^ p[41:35] ^ {6'b0, p[42]};
  endfunction

  function automatic bit [11:0] tag_hash(bit [42:0] p);
    return p[18:7] ^ p[30:19] ^ p[42:31];
  endfunction

  function automatic bit [4:0] base_column(bit [42:0] p);
    return p[11:7];
  endfunction

  function automatic int history_length(int tables_per_partition, int table_number);
    int lengths3 [12] = '{6, 9, 14, 21, 33, 50, 77, 117, 179, 274, 419, 640};
    int lengths4 [16] = '{6, 8, 11, 15, 21, 28, 38, 52, 71, 97, 133, 181, 247, 337, 460, 640};
    int lengths5 [20] = '{6, 8, 10, 13, 16, 21, 26, 34, 43, 55, 70, 90, 115, 146, 187, 239, 306, 391, 501, 640};
    case (tables_per_partition)
      3: return lengths3[table_number];
      5: return lengths5[table_number];
      default: return lengths4[table_number];
    endcase
  endfunction

  // one fold step: b enters, h[L-1] leaves
  function automatic bit [6:0] index_fold_step(bit [6:0] fold, bit entering, bit leaving, int length);
    bit [6:0] next;
    next = {fold[5:0], fold[6]};
    next[0] = next[0] ^ entering;
    next[length % 7] = next[length % 7] ^ leaving;
    return next;
  endfunction

  function automatic bit [11:0] tag_fold_step(bit [11:0] fold, bit entering, bit leaving, int length);
    bit [11:0] next;
    next = {fold[10:0], fold[11]};
    next[0] = next[0] ^ entering;
    next[length % 12] = next[length % 12] ^ leaving;
    return next;
  endfunction

  // folds from the history itself, for the model's own checks
  function automatic bit [6:0] index_fold_of(bit [HistoryBits-1:0] history, int length);
    bit [6:0] fold;
    fold = '0;
    for (int i = 0; i < length; i++) begin
      fold[i % 7] = fold[i % 7] ^ history[i];
    end
    return fold;
  endfunction

  function automatic bit [11:0] tag_fold_of(bit [HistoryBits-1:0] history, int length);
    bit [11:0] fold;
    fold = '0;
    for (int i = 0; i < length; i++) begin
      fold[i % 12] = fold[i % 12] ^ history[i];
    end
    return fold;
  endfunction

  // history bits of a block: zeros for valid slots before the end slot, then a one
  function automatic int block_bits(bit [3:0] mask, bit taken, int end_slot, output bit [3:0] bits);
    int count;
    count = 0;
    bits = '0;
    for (int s = 0; s < Slots; s++) begin
      if (mask[s] && (!taken || s < end_slot)) begin
        bits[count] = 1'b0;
        count++;
      end
    end
    if (taken) begin
      bits[count] = 1'b1;
      count++;
    end
    return count;
  endfunction

  function automatic bit [2:0] counter_step(bit [2:0] value, bit taken);
    if (taken) begin
      return (value == 3'd7) ? value : value + 3'd1;
    end
    return (value == 3'd0) ? value : value - 3'd1;
  endfunction

  function automatic bit [1:0] base_step(bit [1:0] value, bit taken);
    if (taken) begin
      return (value == 2'd3) ? value : value + 2'd1;
    end
    return (value == 2'd0) ? value : value - 2'd1;
  endfunction

  // A block as predicted: the request, the snapshot that the metadata and
  // checkpoint rows hold, and the prediction itself.
  class block_record;
    int tag;
    bit thread;
    bit [5:0] id;
    longint request_cycle;
    longint delivery_cycle;
    bit [42:0] pc;
    bit [3:0] mask;
    bit [19:0] offsets;
    bit walk;

    // snapshot
    bit [6:0] index_fold [MaxTables];
    bit [11:0] tag_fold [MaxTables];
    bit [HistoryBits-1:0] history;
    bit [7:0] shift_total;
    int provider_table [Slots];
    bit provider_way [Slots];
    bit [2:0] provider_counter [Slots];
    bit provider_useful [Slots];
    bit alternate [Slots];
    bit [1:0] base_counter [Slots];
    bit candidate_valid [Partitions][Slots];
    int candidate_table [Partitions][Slots];
    bit candidate_way [Partitions][Slots];
    bit [MaxTables-1:0] hits [Slots];

    // prediction
    bit [3:0] direction;
    bit taken;
    bit [1:0] end_slot;
    int shift_count;
    bit [3:0] shift_bits;
  endclass

  // what became of a request
  localparam int Served = 0;
  localparam int NotServed = 1;
  localparam int DroppedAlternation = 2;
  localparam int Squashed = 3;
  localparam int DroppedRestore = 4;

  // the inputs of one cycle
  class port_inputs;
    bit request_valid;
    bit request_thread;
    bit [42:0] request_pc;
    bit [3:0] request_mask;
    bit [19:0] request_offsets;
    int request_tag;
    bit update_valid;
    bit [5:0] update_id;
    bit [42:0] update_pc;
    bit [19:0] update_offsets;
    bit [3:0] update_executed;
    bit [3:0] update_outcome;
    bit flush_valid;
    bit [5:0] flush_id;
    bit [1:0] flush_slot;
    bit flush_outcome;
  endclass

  // A row write to a tagged table way or a base macro, landing at an edge.
  class row_write;
    longint landing;
    bit base;
    int table_number;
    bit way;
    bit [6:0] row;
    bit [63:0] data;
    bit [63:0] mask;
  endclass

  // Decisions of one accepted update, for the bench's reports.
  class update_result;
    bit known;
    bit mispredicted;
    int allocations;
    int provider_writes;
    int base_writes;
    longint landing;
  endclass

  class bpu_model;

    // configuration, from the REVISION register
    int revision;
    bit forwarding;
    int tables_per_partition;
    int tables;
    int lengths [MaxTables];

    // tables as landed
    bit [63:0] table_rows [MaxTables][2][Rows];
    bit [63:0] base_rows [Slots][Rows];
    row_write pending_writes [$];

    // thread state
    bit [HistoryBits-1:0] history [2];
    bit [6:0] index_fold [2][MaxTables];
    bit [11:0] tag_fold [2][MaxTables];
    bit [7:0] shift_total [2];
    bit [4:0] next_sequence [2];

    // metadata and checkpoint rows, by block ID
    block_record metadata [64];
    block_record in_flight [$];

    // reset and walk: F' when the core is ready, F when the fetch side may start
    bit in_reset;
    longint first_cycle;
    longint fetch_cycle;

    // request and flush history
    longint served_cycle;
    bit served_thread;
    longint flush_cycle [2];
    longint last_flush_cycle;
    longint update_with_flush_cycle;

    // registers
    bit [2:0] control;
    bit [15:0] age_period;
    bit status_alternation;
    bit status_restore;
    int age_row;
    longint early_count [Counters];
    longint late_count [Counters];
    longint late_events [$];
    int late_counters [$];
    int late_amounts [$];

    // per-cycle register values, for reads whose exact cycle is unknown
    longint ring_cycle [RingCycles];
    longint ring_low [RingCycles][Counters];
    longint ring_high [RingCycles][Counters];
    bit [2:0] ring_status_low [RingCycles];
    bit [2:0] ring_status_high [RingCycles];
    bit [2:0] ring_control [RingCycles];
    bit [15:0] ring_age_period [RingCycles];

    // statistics and coverage
    int provider_seen [MaxTables][2];
    int end_seen [16][5];
    string last_error;

    function new();
      configure(32'h0000_0401);
      power_up();
    endfunction

    function void configure(bit [31:0] revision_register);
      revision = revision_register[7:0];
      forwarding = (revision == 2);
      tables_per_partition = revision_register[11:8];
      tables = Partitions * tables_per_partition;
      for (int j = 0; j < MaxTables; j++) begin
        lengths[j] = (j < tables) ? history_length(tables_per_partition, j) : 0;
      end
    endfunction

    function void power_up();
      for (int id = 0; id < 64; id++) begin
        metadata[id] = null;
      end
      for (int j = 0; j < MaxTables; j++) begin
        provider_seen[j][0] = 0;
        provider_seen[j][1] = 0;
      end
      for (int m = 0; m < 16; m++) begin
        for (int e = 0; e < 5; e++) begin
          end_seen[m][e] = 0;
        end
      end
      for (int i = 0; i < RingCycles; i++) begin
        ring_cycle[i] = -1;
      end
      core_reset();
    endfunction

    // Core reset: everything but the checkpoint and metadata rows. The walk
    // that follows clears the tables, so the model clears them at once.
    function void core_reset();
      in_reset = 1'b1;
      first_cycle = 64'h7fff_ffff_ffff_0000;
      fetch_cycle = 64'h7fff_ffff_ffff_0000;
      for (int t = 0; t < 2; t++) begin
        history[t] = '0;
        shift_total[t] = '0;
        next_sequence[t] = '0;
        flush_cycle[t] = -100;
        for (int j = 0; j < MaxTables; j++) begin
          index_fold[t][j] = '0;
          tag_fold[t][j] = '0;
        end
      end
      for (int j = 0; j < MaxTables; j++) begin
        for (int row = 0; row < Rows; row++) begin
          table_rows[j][0][row] = '0;
          table_rows[j][1][row] = '0;
        end
      end
      for (int s = 0; s < Slots; s++) begin
        for (int row = 0; row < Rows; row++) begin
          base_rows[s][row] = {32{2'b01}};
        end
      end
      pending_writes.delete();
      in_flight.delete();
      served_cycle = -100;
      served_thread = 1'b0;
      last_flush_cycle = -100;
      update_with_flush_cycle = -100;
      control = 3'b011;
      age_period = '0;
      status_alternation = 1'b0;
      status_restore = 1'b0;
      age_row = 0;
      for (int c = 0; c < Counters; c++) begin
        early_count[c] = 0;
        late_count[c] = 0;
      end
      late_events.delete();
      late_counters.delete();
      late_amounts.delete();
    endfunction

    // rst_n risen before the edge ending cycle release_cycle (edge E), and
    // taken by the synchroniser at E or, when late, at E+1
    function void core_release(longint release_cycle, bit late = 1'b0);
      in_reset = 1'b0;
      first_cycle = release_cycle + 2 + late;
      fetch_cycle = release_cycle + 3;
    endfunction

    function bit walking(longint cycle);
      return cycle < first_cycle + WalkCycles;
    endfunction

    // expected ready outputs in a cycle, aging aside
    function bit expected_upd_ready(longint cycle);
      if (in_reset || cycle < first_cycle + WalkCycles) begin
        return 1'b0;
      end
      return update_with_flush_cycle != cycle - 1;
    endfunction

    // The cycle after an update and a flush are accepted together belongs to
    // the delayed update.
    function bit update_delayed_by_flush(longint cycle);
      return update_with_flush_cycle == cycle - 1;
    endfunction

    function bit expected_fl_ready(longint cycle);
      if (in_reset || cycle < first_cycle + WalkCycles) begin
        return 1'b0;
      end
      return cycle - last_flush_cycle > 4;
    endfunction

    function block_record expected_prediction(longint cycle);
      foreach (in_flight[i]) begin
        if (in_flight[i].delivery_cycle == cycle) begin
          return in_flight[i];
        end
      end
      return null;
    endfunction

    // Table contents as a read sees them: landed rows with the pending
    // writes up to the given edge laid over them.
    function bit [63:0] visible_row(bit base, int table_number, bit way, bit [6:0] row, longint limit);
      bit [63:0] value;
      value = base ? base_rows[table_number][row] : table_rows[table_number][way][row];
      foreach (pending_writes[i]) begin
        if (pending_writes[i].landing <= limit && pending_writes[i].base == base
            && pending_writes[i].table_number == table_number && pending_writes[i].row == row
            && (base || pending_writes[i].way == way)) begin
          value = (value & ~pending_writes[i].mask) | (pending_writes[i].data & pending_writes[i].mask);
        end
      end
      return value;
    endfunction

    // The prediction of a request presented in cycle `cycle`, from the thread's
    // present state. Nothing in the model changes.
    function block_record evaluate(bit thread, bit [42:0] pc, bit [3:0] mask, bit [19:0] offsets, longint cycle);
      return evaluate_with(thread, pc, mask, offsets, cycle, forwarding ? 2 : 0);
    endfunction

    // the same, with tagged writes seen up to `lookahead` edges after the request cycle
    function block_record evaluate_with(bit thread, bit [42:0] pc, bit [3:0] mask, bit [19:0] offsets, longint cycle,
                                        int lookahead);
      block_record record;
      bit [6:0] index_value;
      bit [11:0] tag_value;
      bit [4:0] column;
      bit walk;
      longint tagged_limit;
      bit [6:0] row_index [MaxTables];
      bit [63:0] rows [MaxTables][2];
      bit [3:0] bits;

      record = new();
      record.thread = thread;
      record.pc = pc;
      record.mask = mask;
      record.offsets = offsets;
      record.request_cycle = cycle;
      record.delivery_cycle = cycle + 3;
      walk = cycle < first_cycle + WalkCycles - 1;
      record.walk = walk;
      record.history = history[thread];
      record.shift_total = shift_total[thread];
      for (int j = 0; j < MaxTables; j++) begin
        record.index_fold[j] = index_fold[thread][j];
        record.tag_fold[j] = tag_fold[thread][j];
      end

      index_value = index_hash(pc);
      tag_value = tag_hash(pc);
      column = base_column(pc);
      tagged_limit = cycle + lookahead;
      for (int j = 0; j < tables; j++) begin
        row_index[j] = index_value ^ index_fold[thread][j];
        rows[j][0] = visible_row(1'b0, j, 1'b0, row_index[j], tagged_limit);
        rows[j][1] = visible_row(1'b0, j, 1'b1, row_index[j], tagged_limit);
      end

      for (int s = 0; s < Slots; s++) begin
        bit [11:0] slot_tag;
        bit hit [MaxTables];
        bit hit_way [MaxTables];
        bit [15:0] hit_entry [MaxTables];
        int best [Partitions];
        int second [Partitions];
        int provider;
        int provider_partition;
        bit [63:0] base_value;
        bit base_direction;
        bit direction;

        base_value = visible_row(1'b1, s, 1'b0, index_value, cycle);
        record.base_counter[s] = walk ? 2'b01 : base_value[2 * column +: 2];
        base_direction = record.base_counter[s] >= 2;

        for (int j = 0; j < MaxTables; j++) begin
          hit[j] = 1'b0;
          hit_way[j] = 1'b0;
          hit_entry[j] = '0;
        end
        for (int j = 0; j < tables; j++) begin
          bit [15:0] entry0;
          bit [15:0] entry1;
          slot_tag = tag_value ^ tag_fold[thread][j] ^ {offsets[5 * s +: 5], 7'b0};
          entry0 = rows[j][0][16 * s +: 16];
          entry1 = rows[j][1][16 * s +: 16];
          if (!walk && entry0[15:4] == slot_tag) begin
            hit[j] = 1'b1;
            hit_way[j] = 1'b0;
            hit_entry[j] = entry0;
          end else if (!walk && entry1[15:4] == slot_tag) begin
            hit[j] = 1'b1;
            hit_way[j] = 1'b1;
            hit_entry[j] = entry1;
          end
        end

        for (int j = 0; j < MaxTables; j++) begin
          record.hits[s][j] = hit[j];
        end

        // best and second-best local hits
        provider = -1;
        provider_partition = -1;
        for (int p = 0; p < Partitions; p++) begin
          best[p] = -1;
          second[p] = -1;
          for (int l = tables_per_partition - 1; l >= 0; l--) begin
            if (hit[p * tables_per_partition + l]) begin
              if (best[p] < 0) begin
                best[p] = l;
              end else if (second[p] < 0) begin
                second[p] = l;
              end
            end
          end
          if (best[p] >= 0) begin
            provider = p * tables_per_partition + best[p];
            provider_partition = p;
          end
        end

        // alternate direction
        record.alternate[s] = base_direction;
        if (provider >= 0) begin
          if (second[provider_partition] >= 0) begin
            record.alternate[s] = hit_entry[provider_partition * tables_per_partition + second[provider_partition]][3:1] >= 4;
          end else begin
            for (int p = provider_partition - 1; p >= 0; p--) begin
              if (best[p] >= 0) begin
                record.alternate[s] = hit_entry[p * tables_per_partition + best[p]][3:1] >= 4;
                break;
              end
            end
          end
        end

        // allocation candidates
        for (int p = 0; p < Partitions; p++) begin
          record.candidate_valid[p][s] = 1'b0;
          record.candidate_table[p][s] = 0;
          record.candidate_way[p][s] = 1'b0;
          if (!walk) begin
            for (int l = best[p] + 1; l < tables_per_partition; l++) begin
              int j;
              j = p * tables_per_partition + l;
              if (!rows[j][0][16 * s]) begin
                record.candidate_valid[p][s] = 1'b1;
                record.candidate_table[p][s] = l;
                record.candidate_way[p][s] = 1'b0;
                break;
              end
              if (!rows[j][1][16 * s]) begin
                record.candidate_valid[p][s] = 1'b1;
                record.candidate_table[p][s] = l;
                record.candidate_way[p][s] = 1'b1;
                break;
              end
            end
          end
        end

        // provider, as recorded
        if (provider >= 0 && control[0]) begin
          record.provider_table[s] = provider;
          record.provider_way[s] = hit_way[provider];
          record.provider_counter[s] = hit_entry[provider][3:1];
          record.provider_useful[s] = hit_entry[provider][0];
          direction = hit_entry[provider][3:1] >= 4;
        end else begin
          record.provider_table[s] = NoProvider;
          record.provider_way[s] = 1'b0;
          record.provider_counter[s] = '0;
          record.provider_useful[s] = 1'b0;
          direction = base_direction;
        end
        record.direction[s] = mask[s] & direction;
      end

      // slot chain
      record.taken = 1'b0;
      record.end_slot = 2'd0;
      for (int s = 0; s < Slots; s++) begin
        if (record.direction[s]) begin
          record.taken = 1'b1;
          record.end_slot = s;
          break;
        end
      end
      record.shift_count = block_bits(mask, record.taken, record.end_slot, bits);
      record.shift_bits = bits;
      return record;
    endfunction

    // shift bits into a thread's history, folds and shift total
    function void shift_thread(bit thread, int count, bit [3:0] bits);
      for (int i = 0; i < count; i++) begin
        for (int j = 0; j < tables; j++) begin
          bit leaving;
          leaving = history[thread][lengths[j] - 1];
          index_fold[thread][j] = index_fold_step(index_fold[thread][j], bits[i], leaving, lengths[j]);
          tag_fold[thread][j] = tag_fold_step(tag_fold[thread][j], bits[i], leaving, lengths[j]);
        end
        history[thread] = {history[thread][HistoryBits-2:0], bits[i]};
        shift_total[thread] = shift_total[thread] + 8'd1;
      end
    endfunction

    function void count_event(int counter, longint late, int amount);
      early_count[counter] += amount;
      late_events.push_back(late);
      late_counters.push_back(counter);
      late_amounts.push_back(amount);
    endfunction

    // An accepted update: its writes from the snapshot, and when they land.
    function update_result accept_update(longint cycle, bit [5:0] id, bit [42:0] pc, bit [19:0] offsets,
                                         bit [3:0] executed, bit [3:0] outcome, bit with_flush);
      update_result result;
      block_record record;
      bit [6:0] index_value;
      bit [11:0] tag_value;
      bit [4:0] column;
      row_write writes [$];

      result = new();
      result.landing = cycle + (with_flush ? 7 : 6);
      count_event(CounterUpdates, cycle + 1, 1);
      record = metadata[id];
      if (record == null) begin
        result.known = 1'b0;
        return result;
      end
      result.known = 1'b1;
      index_value = index_hash(pc);
      tag_value = tag_hash(pc);
      column = base_column(pc);

      for (int s = 0; s < Slots; s++) begin
        bit x;
        bit has_provider;
        bit predicted;
        if (!executed[s]) begin
          continue;
        end
        x = outcome[s];
        has_provider = record.provider_table[s] != NoProvider;
        predicted = has_provider ? record.provider_counter[s] >= 4 : record.base_counter[s] >= 2;

        // provider entry, or base counter
        if (has_provider) begin
          int j;
          bit counter_direction;
          bit useful;
          bit [11:0] slot_tag;
          j = record.provider_table[s];
          counter_direction = record.provider_counter[s] >= 4;
          useful = (counter_direction != record.alternate[s]) ? (counter_direction == x) : record.provider_useful[s];
          slot_tag = tag_value ^ record.tag_fold[j] ^ {offsets[5 * s +: 5], 7'b0};
          writes.push_back(entry_write(result.landing, j, record.provider_way[s], index_value ^ record.index_fold[j], s,
                                       {slot_tag, counter_step(record.provider_counter[s], x), useful}));
          result.provider_writes++;
        end else begin
          row_write write;
          write = new();
          write.landing = result.landing;
          write.base = 1'b1;
          write.table_number = s;
          write.row = index_value;
          write.mask = 64'd3 << (2 * column);
          write.data = {62'd0, base_step(record.base_counter[s], x)} << (2 * column);
          writes.push_back(write);
          result.base_writes++;
        end

        // allocation above the provider
        if (predicted != x) begin
          int first_partition;
          result.mispredicted = 1'b1;
          first_partition = has_provider ? record.provider_table[s] / tables_per_partition : 0;
          for (int p = first_partition; p < Partitions; p++) begin
            if (record.candidate_valid[p][s]) begin
              int j;
              bit [11:0] slot_tag;
              j = p * tables_per_partition + record.candidate_table[p][s];
              slot_tag = tag_value ^ record.tag_fold[j] ^ {offsets[5 * s +: 5], 7'b0};
              writes.push_back(entry_write(result.landing, j, record.candidate_way[p][s], index_value ^ record.index_fold[j], s,
                                           {slot_tag, x ? 3'd4 : 3'd3, 1'b0}));
              result.allocations++;
              break;
            end
          end
        end
      end

      if (result.mispredicted) begin
        count_event(CounterMispredictions, result.landing + 1, 1);
      end
      if (control[1]) begin
        foreach (writes[i]) begin
          pending_writes.push_back(writes[i]);
        end
        if (result.allocations > 0) begin
          count_event(CounterAllocations, result.landing + 1, result.allocations);
        end
      end
      return result;
    endfunction

    function row_write entry_write(longint landing, int table_number, bit way, bit [6:0] row, int slot, bit [15:0] entry);
      row_write write;
      write = new();
      write.landing = landing;
      write.base = 1'b0;
      write.table_number = table_number;
      write.way = way;
      write.row = row;
      write.mask = 64'hffff << (16 * slot);
      write.data = {48'd0, entry} << (16 * slot);
      return write;
    endfunction

    // An accepted flush: the thread returns to its state before the block and
    // takes the flush's own bits. Returns 0 when the block was never predicted.
    function bit accept_flush(longint cycle, bit [5:0] id, bit [1:0] last_slot, bit outcome);
      block_record record;
      bit thread;
      bit [7:0] distance;
      int count;
      bit [3:0] bits;

      thread = id[5];
      count_event(CounterFlushes, cycle + 1, 1);
      flush_cycle[thread] = cycle;
      last_flush_cycle = cycle;

      // Squash the thread's requests in S0 and S1. The one in S2 is delivered
      // in the next cycle, and the restore undoes its shift.
      for (int i = in_flight.size() - 1; i >= 0; i--) begin
        if (in_flight[i].thread == thread && in_flight[i].delivery_cycle > cycle + 1) begin
          in_flight.delete(i);
        end
      end

      record = metadata[id];
      if (record == null) begin
        return 1'b0;
      end

      // restore shifter, then the flush's own bits
      distance = shift_total[thread] - record.shift_total;
      history[thread] = history[thread] >> distance;
      if (history[thread][VisibleBits-1:0] != record.history[VisibleBits-1:0]) begin
        last_error = $sformatf("model: restored history of block %0d differs from its snapshot (distance %0d)", id, distance);
      end
      shift_total[thread] = record.shift_total;
      for (int j = 0; j < MaxTables; j++) begin
        index_fold[thread][j] = record.index_fold[j];
        tag_fold[thread][j] = record.tag_fold[j];
      end
      count = 0;
      bits = '0;
      for (int s = 0; s < Slots; s++) begin
        if (s < last_slot && record.mask[s]) begin
          count++;
        end
      end
      bits[count] = outcome;
      count++;
      shift_thread(thread, count, bits);
      next_sequence[thread] = id[4:0] + 5'd1;
      return 1'b1;
    endfunction

    function int accept_request(longint cycle, bit thread, bit [42:0] pc, bit [3:0] mask, bit [19:0] offsets, int tag,
                                output block_record record);
      record = null;
      if (in_reset || cycle < first_cycle) begin
        return NotServed;
      end
      if (served_cycle == cycle - 1 && served_thread == thread) begin
        status_alternation = 1'b1;
        return DroppedAlternation;
      end
      if (flush_cycle[thread] == cycle) begin
        return Squashed;
      end
      if (cycle - flush_cycle[thread] >= 1 && cycle - flush_cycle[thread] <= 3) begin
        status_restore = 1'b1;
        return DroppedRestore;
      end

      record = evaluate(thread, pc, mask, offsets, cycle);
      record.tag = tag;
      record.id = {thread, next_sequence[thread]};
      next_sequence[thread] = next_sequence[thread] + 5'd1;
      shift_thread(thread, record.shift_count, record.shift_bits);
      served_cycle = cycle;
      served_thread = thread;
      in_flight.push_back(record);
      return Served;
    endfunction

    // One aging step, seen as upd_ready low in `cycle`. Its useful-bit clear is
    // taken to land as an update accepted in that cycle would.
    function void aging_step(longint cycle);
      for (int j = 0; j < tables; j++) begin
        for (int w = 0; w < 2; w++) begin
          row_write write;
          write = new();
          write.landing = cycle + 6;
          write.base = 1'b0;
          write.table_number = j;
          write.way = w;
          write.row = age_row;
          write.mask = 64'h0001_0001_0001_0001;
          write.data = '0;
          pending_writes.push_back(write);
        end
      end
      age_row = (age_row + 1) % Rows;
    endfunction

    // Everything that happens at the edge ending `cycle`, after the bench has
    // compared the cycle's outputs.
    function void step(longint cycle, port_inputs inputs, bit update_accepted, bit flush_accepted,
                       output int request_outcome, output block_record served, output update_result update);
      served = null;
      update = null;
      request_outcome = NotServed;
      if (in_reset) begin
        record_registers(cycle);
        return;
      end

      // writes landing at this edge, in acceptance order
      for (int i = 0; i < pending_writes.size(); i++) begin
        row_write write;
        write = pending_writes[i];
        if (write.landing <= cycle) begin
          if (write.base) begin
            base_rows[write.table_number][write.row] =
                (base_rows[write.table_number][write.row] & ~write.mask) | (write.data & write.mask);
          end else begin
            table_rows[write.table_number][write.way][write.row] =
                (table_rows[write.table_number][write.way][write.row] & ~write.mask) | (write.data & write.mask);
          end
          pending_writes.delete(i);
          i--;
        end
      end

      // delivery: metadata and checkpoint rows written
      for (int i = in_flight.size() - 1; i >= 0; i--) begin
        if (in_flight[i].delivery_cycle == cycle) begin
          block_record record;
          record = in_flight[i];
          metadata[record.id] = record;
          count_event(CounterPredictions, cycle + 1, 1);
          for (int s = 0; s < Slots; s++) begin
            if (record.mask[s] && record.provider_table[s] != NoProvider) begin
              provider_seen[record.provider_table[s]][record.provider_way[s]]++;
            end
          end
          end_seen[record.mask][record.taken ? record.end_slot : 4]++;
          in_flight.delete(i);
        end
      end

      if (flush_accepted) begin
        void'(accept_flush(cycle, inputs.flush_id, inputs.flush_slot, inputs.flush_outcome));
      end
      if (update_accepted) begin
        update = accept_update(cycle, inputs.update_id, inputs.update_pc, inputs.update_offsets,
                               inputs.update_executed, inputs.update_outcome, flush_accepted);
        if (flush_accepted) begin
          update_with_flush_cycle = cycle;
        end
      end
      if (inputs.request_valid) begin
        request_outcome = accept_request(cycle, inputs.request_thread, inputs.request_pc, inputs.request_mask,
                                         inputs.request_offsets, inputs.request_tag, served);
      end
      record_registers(cycle);
    endfunction

    // registers as seen from the port
    function void write_register(bit [7:0] address, bit [31:0] data);
      case ({address[7:2], 2'b00})
        AddressControl: control = data[2:0];
        AddressAgePeriod: age_period = data[15:0];
        AddressStatus: begin
          if (data[0]) begin
            status_alternation = 1'b0;
          end
          if (data[1]) begin
            status_restore = 1'b0;
          end
        end
        AddressPredictions: clear_counter(CounterPredictions);
        AddressUpdates: clear_counter(CounterUpdates);
        AddressMispredictions: clear_counter(CounterMispredictions);
        AddressFlushes: clear_counter(CounterFlushes);
        AddressAllocations: clear_counter(CounterAllocations);
        default: ;
      endcase
    endfunction

    function void clear_counter(int counter);
      early_count[counter] = 0;
      late_count[counter] = 0;
      for (int i = late_counters.size() - 1; i >= 0; i--) begin
        if (late_counters[i] == counter) begin
          late_events.delete(i);
          late_counters.delete(i);
          late_amounts.delete(i);
        end
      end
    endfunction

    function void record_registers(longint cycle);
      int slot;
      bit walk_done_early;
      bit walk_done_late;
      while (late_events.size() > 0 && late_events[0] <= cycle) begin
        late_count[late_counters[0]] += late_amounts[0];
        void'(late_events.pop_front());
        void'(late_counters.pop_front());
        void'(late_amounts.pop_front());
      end
      slot = int'(cycle % RingCycles);
      ring_cycle[slot] = cycle;
      for (int c = 0; c < Counters; c++) begin
        ring_low[slot][c] = late_count[c];
        ring_high[slot][c] = early_count[c];
      end
      walk_done_early = !in_reset && cycle >= first_cycle + WalkCycles - 1;
      walk_done_late = !in_reset && cycle >= first_cycle + WalkCycles + 1;
      ring_status_low[slot] = {walk_done_late, 2'b00};
      ring_status_high[slot] = {walk_done_early, status_restore, status_alternation};
      ring_control[slot] = control;
      ring_age_period[slot] = age_period;
    endfunction

    // Whether a read of `address` that the core performed in some cycle of
    // [first, last] may return `value`.
    function bit read_allowed(bit [7:0] address, bit [31:0] value, longint first, longint last, bit [31:0] revision_register,
                              output string expected);
      longint low;
      longint high;
      bit [2:0] status_low;
      bit [2:0] status_high;
      bit found;
      int counter;
      bit [7:0] word;
      word = {address[7:2], 2'b00};
      expected = "";
      if (word == AddressRevision) begin
        expected = $sformatf("0x%08x", revision_register);
        return value == revision_register;
      end
      if (word > AddressRevision) begin
        expected = "0x00000000";
        return value == 0;
      end
      if (last - first >= RingCycles) begin
        first = last - RingCycles + 1;
      end
      found = 1'b0;
      low = 64'h7fff_ffff_ffff_ffff;
      high = -1;
      status_low = 3'b111;
      status_high = 3'b000;
      case (word)
        AddressPredictions: counter = CounterPredictions;
        AddressUpdates: counter = CounterUpdates;
        AddressMispredictions: counter = CounterMispredictions;
        AddressFlushes: counter = CounterFlushes;
        AddressAllocations: counter = CounterAllocations;
        default: counter = -1;
      endcase
      for (longint c = first; c <= last; c++) begin
        int slot;
        longint l;
        longint h;
        slot = int'(c % RingCycles);
        if (ring_cycle[slot] != c) begin
          continue;
        end
        found = 1'b1;
        case (word)
          AddressControl: begin
            l = ring_control[slot];
            h = ring_control[slot];
          end
          AddressAgePeriod: begin
            l = ring_age_period[slot];
            h = ring_age_period[slot];
          end
          AddressStatus: begin
            status_low = status_low & ring_status_low[slot];
            status_high = status_high | ring_status_high[slot];
            l = 0;
            h = 0;
          end
          default: begin
            l = ring_low[slot][counter];
            h = ring_high[slot][counter];
          end
        endcase
        if (l < low) begin
          low = l;
        end
        if (h > high) begin
          high = h;
        end
      end
      if (!found) begin
        expected = "a cycle that the model recorded";
        return 1'b0;
      end
      if (word == AddressStatus) begin
        expected = $sformatf("bits set at least 0x%0x and at most 0x%0x", status_low, status_high);
        return value[31:3] == 0 && (value[2:0] & ~status_high) == 0 && (status_low & ~value[2:0]) == 0;
      end
      if (low == high) begin
        expected = $sformatf("0x%08x", low);
      end else begin
        expected = $sformatf("%0d to %0d", low, high);
      end
      return value >= low && value <= high;
    endfunction

  endclass

endpackage
