--- a/tb/bpu_model_pkg.sv
+++ b/tb/bpu_model_pkg.sv
@@ -196,6 +196,12 @@
     bit [63:0] mask;
   endclass
 
+  // what became of an update's allocation writes at its decision
+  localparam int AllocationPending = 0;
+  localparam int AllocationWritten = 1;
+  localparam int AllocationStopped = 2;
+  localparam int AllocationEither = 3;
+
   // Decisions of one accepted update, for the bench's reports.
   class update_result;
     bit known;
@@ -204,6 +210,12 @@
     int provider_writes;
     int base_writes;
     longint landing;
+
+    // held until the decision cycle, where CTRL is read
+    longint decision;
+    row_write writes [$];
+    row_write allocation_writes [$];
+    int allocation_state;
   endclass
 
   class bpu_model;
@@ -244,7 +256,7 @@
     longint update_with_flush_cycle;
 
     // registers
-    bit [2:0] control;
+    bit [3:0] control;
     bit [15:0] age_period;
     bit status_alternation;
     bit status_restore;
@@ -261,15 +273,32 @@
     longint ring_high [RingCycles][Counters];
     bit [2:0] ring_status_low [RingCycles];
     bit [2:0] ring_status_high [RingCycles];
-    bit [2:0] ring_control [RingCycles];
+    bit [3:0] ring_control [RingCycles];
     bit [15:0] ring_age_period [RingCycles];
 
+    // CTRL as the update pipeline reads it: the value before the oldest
+    // write still open, and each write with the cycles it may be performed in
+    bit [3:0] decision_control;
+    longint control_first [$];
+    longint control_last [$];
+    bit [3:0] control_value [$];
+    update_result deciding [$];
+    int decision_lead;
+    bit alloc_disable_ignored;
+
+    // allocations that a CTRL write may or may not have stopped
+    row_write unsettled_writes [$];
+    update_result unsettled_updates [$];
+    int unsettled_allocations;
+
     // statistics and coverage
     int provider_seen [MaxTables][2];
     int end_seen [16][5];
     string last_error;
 
     function new();
+      decision_lead = 3;
+      alloc_disable_ignored = 1'b0;
       configure(32'h0000_0401);
       power_up();
     endfunction
@@ -336,7 +365,15 @@
       served_thread = 1'b0;
       last_flush_cycle = -100;
       update_with_flush_cycle = -100;
-      control = 3'b011;
+      control = 4'b0011;
+      decision_control = 4'b0011;
+      control_first.delete();
+      control_last.delete();
+      control_value.delete();
+      deciding.delete();
+      unsettled_writes.delete();
+      unsettled_updates.delete();
+      unsettled_allocations = 0;
       age_period = '0;
       status_alternation = 1'b0;
       status_restore = 1'b0;
@@ -450,6 +487,13 @@
         row_index[j] = index_value ^ index_fold[thread][j];
         rows[j][0] = visible_row(1'b0, j, 1'b0, row_index[j], tagged_limit);
         rows[j][1] = visible_row(1'b0, j, 1'b1, row_index[j], tagged_limit);
+        foreach (unsettled_writes[i]) begin
+          if (unsettled_writes[i].table_number == j && unsettled_writes[i].row == row_index[j]
+              && unsettled_writes[i].landing <= tagged_limit) begin
+            last_error = $sformatf("model: request in cycle %0d reads table %0d set %0d, where an allocation is not yet settled",
+                                   cycle, j, row_index[j]);
+          end
+        end
       end
 
       for (int s = 0; s < Slots; s++) begin
@@ -617,7 +661,6 @@
       bit [6:0] index_value;
       bit [11:0] tag_value;
       bit [4:0] column;
-      row_write writes [$];
 
       result = new();
       result.landing = cycle + (with_flush ? 7 : 6);
@@ -653,8 +696,8 @@
           counter_direction = record.provider_counter[s] >= 4;
           useful = (counter_direction != record.alternate[s]) ? (counter_direction == x) : record.provider_useful[s];
           slot_tag = tag_value ^ record.tag_fold[j] ^ {offsets[5 * s +: 5], 7'b0};
-          writes.push_back(entry_write(result.landing, j, record.provider_way[s], index_value ^ record.index_fold[j], s,
-                                       {slot_tag, counter_step(record.provider_counter[s], x), useful}));
+          result.writes.push_back(entry_write(result.landing, j, record.provider_way[s], index_value ^ record.index_fold[j], s,
+                                              {slot_tag, counter_step(record.provider_counter[s], x), useful}));
           result.provider_writes++;
         end else begin
           row_write write;
@@ -665,7 +708,7 @@
           write.row = index_value;
           write.mask = 64'd3 << (2 * column);
           write.data = {62'd0, base_step(record.base_counter[s], x)} << (2 * column);
-          writes.push_back(write);
+          result.writes.push_back(write);
           result.base_writes++;
         end
 
@@ -680,8 +723,8 @@
               bit [11:0] slot_tag;
               j = p * tables_per_partition + record.candidate_table[p][s];
               slot_tag = tag_value ^ record.tag_fold[j] ^ {offsets[5 * s +: 5], 7'b0};
-              writes.push_back(entry_write(result.landing, j, record.candidate_way[p][s], index_value ^ record.index_fold[j], s,
-                                           {slot_tag, x ? 3'd4 : 3'd3, 1'b0}));
+              result.allocation_writes.push_back(entry_write(result.landing, j, record.candidate_way[p][s],
+                                                             index_value ^ record.index_fold[j], s, {slot_tag, x ? 3'd4 : 3'd3, 1'b0}));
               result.allocations++;
               break;
             end
@@ -692,15 +735,122 @@
       if (result.mispredicted) begin
         count_event(CounterMispredictions, result.landing + 1, 1);
       end
-      if (control[1]) begin
-        foreach (writes[i]) begin
-          pending_writes.push_back(writes[i]);
+      result.decision = cycle + decision_lead + (with_flush ? 1 : 0);
+      result.allocation_state = AllocationPending;
+      deciding.push_back(result);
+      return result;
+    endfunction
+
+    // A CTRL write that the core performs in one cycle of [first, last]. An
+    // update reads the register in its decision cycle and sees a write
+    // performed before that cycle.
+    function void control_write(bit [31:0] data, longint first, longint last);
+      control_first.push_back(first);
+      control_last.push_back(last);
+      control_value.push_back(data[3:0]);
+    endfunction
+
+    // writes of one row in landing order, so that a later write laid over
+    // an earlier one stands
+    function void add_pending(row_write write);
+      int position;
+      position = pending_writes.size();
+      while (position > 0 && pending_writes[position - 1].landing > write.landing) begin
+        position--;
+      end
+      pending_writes.insert(position, write);
+    endfunction
+
+    // updates whose decision cycle is `cycle`
+    function void decide_updates(longint cycle);
+      bit [3:0] old_value;
+      bit [3:0] new_value;
+      bit open;
+      while (control_last.size() > 0 && control_last[0] < cycle) begin
+        decision_control = control_value.pop_front();
+        void'(control_first.pop_front());
+        void'(control_last.pop_front());
+      end
+      old_value = decision_control;
+      new_value = decision_control;
+      open = control_first.size() > 0 && control_first[0] < cycle;
+      if (open) begin
+        new_value = control_value[0];
+      end
+      if (alloc_disable_ignored) begin
+        old_value[3] = 1'b0;
+        new_value[3] = 1'b0;
+      end
+      while (deciding.size() > 0 && deciding[0].decision <= cycle) begin
+        update_result result;
+        result = deciding.pop_front();
+        if (old_value[1] != new_value[1] && result.writes.size() + result.allocation_writes.size() > 0) begin
+          last_error = $sformatf("model: update_enable written in the decision cycle %0d of an update that writes", cycle);
         end
-        if (result.allocations > 0) begin
-          count_event(CounterAllocations, result.landing + 1, result.allocations);
+        if (!old_value[1]) begin
+          result.allocation_state = AllocationStopped;
+          continue;
+        end
+        foreach (result.writes[i]) begin
+          add_pending(result.writes[i]);
+        end
+        if (result.allocation_writes.size() == 0) begin
+          result.allocation_state = AllocationWritten;
+        end else if (old_value[3] != new_value[3]) begin
+          result.allocation_state = AllocationEither;
+          foreach (result.allocation_writes[i]) begin
+            unsettled_writes.push_back(result.allocation_writes[i]);
+          end
+          unsettled_updates.push_back(result);
+          unsettled_allocations += result.allocation_writes.size();
+          early_count[CounterAllocations] += result.allocation_writes.size();
+        end else if (old_value[3]) begin
+          result.allocation_state = AllocationStopped;
+        end else begin
+          result.allocation_state = AllocationWritten;
+          foreach (result.allocation_writes[i]) begin
+            add_pending(result.allocation_writes[i]);
+          end
+          count_event(CounterAllocations, result.landing + 1, result.allocation_writes.size());
         end
       end
-      return result;
+    endfunction
+
+    // Settles the open allocations from an ALLOC_COUNT read performed with
+    // every write landed: either all were written or none.
+    function bit settle_allocations(bit [31:0] value, longint cycle);
+      bit written;
+      if (unsettled_allocations == 0) begin
+        return 1'b1;
+      end
+      if (value == 32'(late_count[CounterAllocations])) begin
+        written = 1'b0;
+        early_count[CounterAllocations] -= unsettled_allocations;
+      end else if (value == 32'(late_count[CounterAllocations] + unsettled_allocations)) begin
+        written = 1'b1;
+        late_count[CounterAllocations] += unsettled_allocations;
+      end else begin
+        return 1'b0;
+      end
+      if (written) begin
+        foreach (unsettled_writes[i]) begin
+          row_write write;
+          write = unsettled_writes[i];
+          if (write.landing > cycle) begin
+            add_pending(write);
+          end else begin
+            table_rows[write.table_number][write.way][write.row] =
+                (table_rows[write.table_number][write.way][write.row] & ~write.mask) | (write.data & write.mask);
+          end
+        end
+      end
+      foreach (unsettled_updates[i]) begin
+        unsettled_updates[i].allocation_state = written ? AllocationWritten : AllocationStopped;
+      end
+      unsettled_writes.delete();
+      unsettled_updates.delete();
+      unsettled_allocations = 0;
+      return 1'b1;
     endfunction
 
     function row_write entry_write(longint landing, int table_number, bit way, bit [6:0] row, int slot, bit [15:0] entry);
@@ -811,7 +961,7 @@
           write.row = age_row;
           write.mask = 64'h0001_0001_0001_0001;
           write.data = '0;
-          pending_writes.push_back(write);
+          add_pending(write);
         end
       end
       age_row = (age_row + 1) % Rows;
@@ -845,6 +995,7 @@
           i--;
         end
       end
+      decide_updates(cycle);
 
       // delivery: metadata and checkpoint rows written
       for (int i = in_flight.size() - 1; i >= 0; i--) begin
@@ -883,7 +1034,7 @@
     // registers as seen from the port
     function void write_register(bit [7:0] address, bit [31:0] data);
       case ({address[7:2], 2'b00})
-        AddressControl: control = data[2:0];
+        AddressControl: control = data[3:0];
         AddressAgePeriod: age_period = data[15:0];
         AddressStatus: begin
           if (data[0]) begin
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -229,6 +229,15 @@
   int ack_release_checks;
   int earliest_ack_edge;
 
+  // A CTRL write reaches the core through the request synchroniser, so the
+  // bench knows the edge that first samples the request and bounds the
+  // cycle in which the write is performed from it.
+  bit control_request_seen;
+  longint control_request_edge;
+  bit control_window_sent;
+  bit hold_updates_at_control;
+  bit exact_sync;
+
   // core reset against cfg_clk: cfg_ack may change up to AckDelay after a
   // rising edge, and a fall of rst_n within CfgSetup before an edge may be
   // taken one edge later
@@ -541,6 +550,7 @@
         fail($sformatf("cycle limit %0d reached", cycle_limit));
         finish_run();
       end
+      send_control_window();
 
       // outputs of the cycle
       expected = model.expected_prediction(cycle);
@@ -561,6 +571,11 @@
         if (inject != "early" && !model.in_reset && cycle >= model.first_cycle && cycle < model.fetch_cycle) begin
           inputs.request_valid = 1'b0;
         end
+        // An update whose decision cycle may or may not follow the write is
+        // held back, so that the traffic's later predictions are known.
+        if (hold_updates_at_control && control_write_open()) begin
+          inputs.update_valid = 1'b0;
+        end
       end
       if (background_reads > 0 && !job_busy && random.chance(background_reads)) begin
         post_access(1'b0, random_address(), 32'h0);
@@ -739,6 +754,7 @@
         live_id[thread].delete();
         live_updated[thread].delete();
       end
+      control_window_sent = 1'b0;
     endfunction
 
     // cfg_ack is low after the first rising cfg_clk edge past the fall of
@@ -795,6 +811,29 @@
       end
     endfunction
 
+    function bit control_write_open();
+      return job_busy && job_write && {job_address[7:2], 2'b00} == AddressControl && !control_window_sent;
+    endfunction
+
+    // at every rising clk edge: the first edge that samples a CTRL write's
+    // request while the core runs
+    function void watch_control_request();
+      if (control_write_open() && !control_request_seen && cfg_req_pin === 1'b1 && rst_n_pin === 1'b1
+          && !model.in_reset && cycle >= model.first_cycle) begin
+        control_request_seen = 1'b1;
+        control_request_edge = cycle;
+      end
+    endfunction
+
+    // The synchroniser may take the request one edge late, so the write is
+    // performed two or three cycles after the sampling edge.
+    function void send_control_window();
+      if (control_write_open() && control_request_seen) begin
+        model.control_write(job_data, control_request_edge + 2, control_request_edge + (exact_sync ? 2 : 3));
+        control_window_sent = 1'b1;
+      end
+    endfunction
+
     // Releases rst_n at the `extra`th falling clk edge past one cfg_clk
     // period after its fall. With extra 0 it goes at the least width and
     // ResetMargin, wherever that falls in the clk period.
@@ -920,6 +959,9 @@
     endfunction
 
     function void post_access(bit write, bit [7:0] address, bit [31:0] data);
+      control_request_seen = 1'b0;
+      control_request_edge = -1;
+      control_window_sent = 1'b0;
       job_posted = 1'b1;
       job_busy = 1'b1;
       job_write = write;
@@ -947,6 +989,11 @@
       end
       if (job_write) begin
         if (!stale) begin
+          // a write that no running core edge sampled, such as one held across a core reset
+          if (control_write_open()) begin
+            model.control_write(job_data, first, last);
+            control_window_sent = 1'b1;
+          end
           model.write_register(job_address, job_data);
         end
         job_checked = 1'b1;
@@ -4041,6 +4088,468 @@
       read_all_registers();
     endtask
 
+    // -------------------------------------------------------------------------
+    // allocation disable (CTRL bit 3)
+
+    // the cycle whose ending edge first samples a request that the
+    // requester raises at its next falling cfg_clk edge
+    function longint next_request_edge();
+      real raise;
+      real edge_time;
+      longint edge_cycle;
+      raise = cfg_fall_time;
+      while (raise <= $realtime) begin
+        raise += cfg_period;
+      end
+      edge_time = tick_time + clk_period / 2.0;
+      edge_cycle = cycle;
+      while (edge_time <= raise) begin
+        edge_time += clk_period;
+        edge_cycle++;
+      end
+      return edge_cycle;
+    endfunction
+
+    // A CTRL write raised no earlier than two cycles on, so that the updates
+    // that the bench holds back cover every one whose decision may meet it.
+    task write_control(bit [31:0] data);
+      while (job_busy || next_request_edge() < cycle + 2) begin
+        tick(idle_inputs());
+      end
+      write_register(AddressControl, data);
+    endtask
+
+    task expect_register(bit [7:0] address, bit [31:0] expected, string what);
+      bit [31:0] value;
+      read_register(address, value);
+      directed_checks++;
+      if (value !== expected) begin
+        fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", what, address, value, expected));
+      end
+    endtask
+
+    // ALLOC_COUNT and MISPREDICT_COUNT across a stretch of traffic
+    task count_allocations(int cycles, bit disabled, string what);
+      bit [31:0] allocations [2];
+      bit [31:0] mispredictions [2];
+      int reads;
+      // Background reads stay off around these, because one posted as an
+      // access completes would answer in its place.
+      reads = background_reads;
+      background_reads = 0;
+      read_register(AddressAllocations, allocations[0]);
+      read_register(AddressMispredictions, mispredictions[0]);
+      background_reads = reads;
+      idle(cycles);
+      background_reads = 0;
+      read_register(AddressAllocations, allocations[1]);
+      read_register(AddressMispredictions, mispredictions[1]);
+      background_reads = reads;
+      directed_checks++;
+      $display("%s: ALLOC_COUNT %0d to %0d, MISPREDICT_COUNT %0d to %0d", what, allocations[0], allocations[1],
+               mispredictions[0], mispredictions[1]);
+      if (mispredictions[1] == mispredictions[0]) begin
+        fail($sformatf("%s: no misprediction in %0d cycles of traffic", what, cycles));
+      end
+      if (disabled && allocations[1] != allocations[0]) begin
+        fail($sformatf("%s: ALLOC_COUNT went from %0d to %0d with CTRL bit 3 set", what, allocations[0], allocations[1]));
+      end
+      if (!disabled && allocations[1] == allocations[0]) begin
+        fail($sformatf("%s: no allocation with CTRL bit 3 clear", what));
+      end
+    endtask
+
+    // The bit set and cleared under traffic with mispredictions and flushes.
+    // Predictions take tagged_enable from the model's CTRL as acknowledged,
+    // so that bit stays set while traffic runs.
+    task run_alloc_disable();
+      bit [31:0] settings [3] = '{32'hb, 32'hf, 32'hb};
+      traffic = new(random, 40, 60);
+      traffic.request_percent = 90;
+      hold_updates_at_control = 1'b1;
+      aging_allowed = 1'b1;
+      last_aging_cycle = -1;
+      write_register(AddressAgePeriod, 32'd23);
+      background_reads = 20;
+      traffic_attached = 1'b1;
+      idle(400);
+      foreach (settings[i]) begin
+        write_control(settings[i]);
+        // allocations decided before the write still land and count
+        idle(16);
+        count_allocations(600, 1'b1, $sformatf("alloc_disable: CTRL 0x%0x", settings[i]));
+        write_control(32'h3);
+        idle(16);
+        count_allocations(300, 1'b0, "alloc_disable: CTRL 0x3");
+      end
+      background_reads = 0;
+      traffic_attached = 1'b0;
+      drain();
+      aging_allowed = 1'b0;
+      hold_updates_at_control = 1'b0;
+      read_all_registers();
+      $display("alloc_disable: %0d blocks resolved, %0d mispredicted, %0d aging steps", traffic.resolved_blocks,
+               traffic.mispredicted_blocks, aging_steps);
+    endtask
+
+    // core reset and register port reset with the bit set, and the bit
+    // written in the first cfg_clk cycle after each reset
+    task run_alloc_reset();
+      bit [31:0] value;
+      traffic = new(random, 40, 60);
+      traffic.request_percent = 90;
+      hold_updates_at_control = 1'b1;
+      traffic_attached = 1'b1;
+      idle(300);
+
+      // core reset clears the bit
+      write_control(32'hb);
+      idle(16);
+      count_allocations(300, 1'b1, "alloc_reset: before the core reset");
+      core_reset(1, 0.29);
+      expect_register(AddressControl, 32'h3, "alloc_reset: after a core reset");
+      while (cycle < model.first_cycle + WalkCycles + 100) begin
+        tick(idle_inputs());
+      end
+      count_allocations(400, 1'b0, "alloc_reset: after the core reset");
+
+      // register port reset alone keeps it
+      write_control(32'hb);
+      idle(16);
+      cfg_reset_pulses = 0;
+      fork
+        begin
+          #(cfg_period * 0.37);
+          assert_cfg_reset();
+          #(cfg_period * 2.3);
+          cfg_rst_n = 1'b1;
+          -> drive_pins;
+          cfg_reset_pulses++;
+        end
+      join_none
+      while (cfg_reset_pulses == 0) begin
+        tick(idle_inputs());
+      end
+      expect_register(AddressControl, 32'hb, "alloc_reset: after a register port reset");
+      count_allocations(400, 1'b1, "alloc_reset: after the register port reset");
+
+      // a write right after the register port reset
+      cfg_reset_pulses = 0;
+      fork
+        begin
+          #(cfg_period * 0.61);
+          assert_cfg_reset();
+          #(cfg_period * 1.9);
+          cfg_rst_n = 1'b1;
+          -> drive_pins;
+          cfg_reset_pulses++;
+        end
+      join_none
+      while (cfg_reset_pulses == 0) begin
+        tick(idle_inputs());
+      end
+      post_access(1'b1, AddressControl, 32'h3);
+      while (job_busy) begin
+        tick(idle_inputs());
+      end
+      if (job_aborted || !job_checked) begin
+        fail("alloc_reset: CTRL write right after the register port reset did not complete");
+      end
+      expect_register(AddressControl, 32'h3, "alloc_reset: written right after a register port reset");
+      idle(16);
+      count_allocations(300, 1'b0, "alloc_reset: cleared after the register port reset");
+
+      // a write right after a core reset
+      core_reset(2, 0.23);
+      post_access(1'b1, AddressControl, 32'hb);
+      while (job_busy) begin
+        tick(idle_inputs());
+      end
+      if (job_aborted || !job_checked) begin
+        fail("alloc_reset: CTRL write right after the core reset did not complete");
+      end
+      expect_register(AddressControl, 32'hb, "alloc_reset: written right after a core reset");
+      while (cycle < model.first_cycle + WalkCycles + 100) begin
+        tick(idle_inputs());
+      end
+      count_allocations(400, 1'b1, "alloc_reset: set since the core reset");
+      expect_register(AddressAllocations, 32'h0, "alloc_reset: set since the core reset");
+
+      traffic_attached = 1'b0;
+      drain();
+      hold_updates_at_control = 1'b0;
+      read_all_registers();
+    endtask
+
+    // Allocation outcomes by acceptance cycle against the write cycle
+    // (offsets -8 to 7), without and with a flush beside the update.
+    int flight_seen [2][16][4];
+    int forward_seen [2];
+
+    // A probe request in the next cycle for the entry that an update
+    // allocates, or 0 when neither thread may go.
+    function port_inputs probe_inputs(int table_number, bit [6:0] set, bit [11:0] tag, bit avoid_thread, bit avoid);
+      port_inputs inputs;
+      bit thread;
+      bit [42:0] pc;
+      bit [19:0] offsets;
+      inputs = idle_inputs();
+      thread = random.chance(50);
+      if (!request_allowed(cycle + 1, thread) || (avoid && thread == avoid_thread)) begin
+        thread = !thread;
+      end
+      if (!request_allowed(cycle + 1, thread) || (avoid && thread == avoid_thread)) begin
+        return inputs;
+      end
+      offsets = random_offsets();
+      pc = target_pc(thread, table_number, 0, offsets[4:0], set, tag,
+                     quiet_column(set ^ model.index_fold[thread][table_number], 4'b0001));
+      return request_inputs(thread, pc, 4'b0001, offsets);
+    endfunction
+
+    // One round: blocks that miss in slot 0, each allocating in a set of its
+    // own, updated one a cycle across a CTRL write. With `flushed`, a flush
+    // is accepted beside the update of the cycle `flush_offset` after the
+    // expected write cycle. Each allocation is probed `lead` cycles before it
+    // lands (forwarding in the final revision) and again after the round.
+    task flight_round(bit [31:0] setting, bit flushed, int flush_offset, int lead);
+      block_record blocks [$];
+      int tables [$];
+      bit [6:0] sets [$];
+      bit [11:0] tags [$];
+      update_result results [$];
+      int states [$];
+      longint accepted [$];
+      bit probed [$];
+      bit with_flush [$];
+      bit used [MaxTables][128];
+      block_record victim;
+      longint expected_edge;
+      longint write_cycle;
+      longint last_landing;
+      bit flush_sent;
+      bit [31:0] value;
+      int next;
+      int waiting;
+
+      retire_outstanding();
+      foreach (used[j, i]) begin
+        used[j][i] = 1'b0;
+      end
+      for (int tries = 0; blocks.size() < 16 && tries < 400; tries++) begin
+        bit thread;
+        bit [42:0] pc;
+        bit [19:0] offsets;
+        bit [6:0] set;
+        block_record record;
+        int j;
+        thread = blocks.size() % 2;
+        offsets = random_offsets();
+        if (!clean_pc(thread, 4'b0001, offsets, pc)) begin
+          continue;
+        end
+        record = preview(thread, pc, 4'b0001, offsets);
+        if (record.direction[0] || !record.candidate_valid[0][0]) begin
+          continue;
+        end
+        j = record.candidate_table[0][0];
+        set = index_hash(pc) ^ record.index_fold[j];
+        if (used[j][set]) begin
+          continue;
+        end
+        used[j][set] = 1'b1;
+        present(thread, pc, 4'b0001, offsets, record);
+        if (record == null) begin
+          return;
+        end
+        blocks.push_back(record);
+        tables.push_back(j);
+        sets.push_back(set);
+        tags.push_back(tag_hash(pc) ^ record.tag_fold[j] ^ {offsets[4:0], 7'b0});
+      end
+      if (blocks.size() < 16) begin
+        fail("alloc_flight: no room for 16 allocations in distinct sets");
+        return;
+      end
+      if (flushed) begin
+        present_fresh(1'b1, 4'b1111, victim);
+        await_delivery(victim);
+      end
+      await_delivery(blocks[15]);
+
+      // the write's request sampled seven or more cycles on
+      while (job_busy || next_request_edge() < cycle + 7) begin
+        tick(idle_inputs());
+      end
+      expected_edge = next_request_edge();
+      write_cycle = expected_edge + 2;
+      post_access(1'b1, AddressControl, setting);
+
+      // updates one a cycle, probes `lead` cycles before each landing
+      next = 0;
+      flush_sent = !flushed;
+      waiting = 0;
+      last_landing = 0;
+      while (next < blocks.size() || waiting > 0) begin
+        port_inputs inputs;
+        int probe;
+        bit flushing;
+        flushing = !flush_sent && cycle + 1 >= write_cycle + flush_offset;
+        probe = -1;
+        foreach (results[k]) begin
+          if (!probed[k] && results[k].landing - lead <= cycle + 1) begin
+            probed[k] = 1'b1;
+            waiting--;
+            if (results[k].landing - lead == cycle + 1 && results[k].allocation_state != AllocationEither) begin
+              probe = k;
+            end
+          end
+        end
+        if (probe >= 0) begin
+          inputs = probe_inputs(tables[probe], sets[probe], tags[probe], 1'b1, flushing);
+        end else begin
+          inputs = idle_inputs();
+        end
+        if (next < blocks.size()) begin
+          inputs.update_valid = 1'b1;
+          inputs.update_id = blocks[next].id;
+          inputs.update_pc = blocks[next].pc;
+          inputs.update_offsets = blocks[next].offsets;
+          inputs.update_executed = 4'b0001;
+          inputs.update_outcome = 4'b0001;
+        end
+        if (flushing) begin
+          inputs.flush_valid = 1'b1;
+          inputs.flush_id = victim.id;
+          inputs.flush_slot = random.below(4);
+          inputs.flush_outcome = random.chance(50);
+        end
+        tick(inputs);
+        if (flushing && last_flush_accepted) begin
+          flush_sent = 1'b1;
+        end
+        if (probe >= 0 && last_served != null) begin
+          forward_seen[results[probe].allocation_state == AllocationWritten] += last_served.direction[0];
+        end
+        if (last_update_accepted && next < blocks.size()) begin
+          results.push_back(last_update);
+          accepted.push_back(cycle);
+          with_flush.push_back(last_flush_accepted);
+          probed.push_back(1'b0);
+          waiting++;
+          if (last_update.landing > last_landing) begin
+            last_landing = last_update.landing;
+          end
+          next++;
+        end
+      end
+      while (job_busy || cycle < last_landing + 2) begin
+        tick(idle_inputs());
+      end
+      if (!control_request_seen || control_request_edge != expected_edge) begin
+        $display("alloc_flight: request sampled at edge %0d, expected %0d", control_request_edge, expected_edge);
+      end
+      if (control_request_seen) begin
+        write_cycle = control_request_edge + 2;
+      end
+
+      // an allocation that the write may or may not have stopped is
+      // settled by the count
+      foreach (results[k]) begin
+        states.push_back(results[k].allocation_state);
+      end
+      read_register(AddressAllocations, value);
+      if (!model.settle_allocations(value, cycle)) begin
+        fail($sformatf("alloc_flight: ALLOC_COUNT 0x%08x fits neither outcome of the update beside the write", value));
+      end
+      read_register(AddressMispredictions, value);
+
+      foreach (results[k]) begin
+        int offset;
+        offset = accepted[k] - write_cycle;
+        if (offset >= -8 && offset <= 7) begin
+          flight_seen[with_flush[k]][offset + 8][states[k]]++;
+        end
+      end
+
+      // every entry probed after the round
+      foreach (blocks[k]) begin
+        port_inputs inputs;
+        block_record record;
+        inputs = probe_inputs(tables[k], sets[k], tags[k], 1'b0, 1'b0);
+        while (!inputs.request_valid) begin
+          tick(idle_inputs());
+          inputs = probe_inputs(tables[k], sets[k], tags[k], 1'b0, 1'b0);
+        end
+        present(inputs.request_thread, inputs.request_pc, 4'b0001, inputs.request_offsets, record);
+        if (record != null && record.direction[0] != (results[k].allocation_state == AllocationWritten)) begin
+          $display("alloc_flight: probe of the update accepted in cycle %0d does not read its own entry", accepted[k]);
+        end
+      end
+      idle(4);
+      retire_outstanding();
+    endtask
+
+    task report_flight(bit forward);
+      string line;
+      for (int f = 0; f < 2; f++) begin
+        line = f ? "beside a flush:" : "alone:         ";
+        for (int k = 0; k < 16; k++) begin
+          line = {line, $sformatf(" %0d:%0d/%0d/%0d", k - 8, flight_seen[f][k][AllocationWritten],
+                                  flight_seen[f][k][AllocationStopped], flight_seen[f][k][AllocationEither])};
+        end
+        $display("alloc_flight: by acceptance cycle against the write (written/stopped/either), %s", line);
+      end
+      // each stage of an update's flight, around the rule's boundary
+      for (int k = -5; k <= 1; k++) begin
+        if (flight_seen[0][k + 8][AllocationWritten] + flight_seen[0][k + 8][AllocationStopped]
+            + flight_seen[0][k + 8][AllocationEither] == 0) begin
+          fail($sformatf("alloc_flight: no update accepted %0d cycles from the write", k));
+        end
+      end
+      for (int k = -4; k <= -2; k++) begin
+        if (flight_seen[1][k + 8][AllocationWritten] + flight_seen[1][k + 8][AllocationStopped]
+            + flight_seen[1][k + 8][AllocationEither] == 0) begin
+          fail($sformatf("alloc_flight: no update beside a flush accepted %0d cycles from the write", k));
+        end
+      end
+      if (forward) begin
+        $display("alloc_forward: probes that read an allocation before it landed: %0d of written ones, %0d of stopped ones",
+                 forward_seen[1], forward_seen[0]);
+        if (model.forwarding && forward_seen[1] == 0) begin
+          fail("alloc_forward: no probe read a written allocation from the pending writes");
+        end
+      end
+    endtask
+
+    // a CTRL write meeting updates at every stage of their flight, set and
+    // cleared, with a flush beside the update at the rule's boundary
+    task run_alloc_flight();
+      int offsets [8] = '{0, -4, -3, -2, -1, 0, -5, 1};
+      bit flushes [8] = '{0, 1, 1, 1, 1, 0, 1, 1};
+      while (cycle < model.first_cycle + WalkCycles) begin
+        tick(idle_inputs());
+      end
+      for (int round = 0; round < 8; round++) begin
+        flight_round((round % 2 == 0) ? 32'hb : 32'h3, flushes[round], offsets[round], 1);
+      end
+      report_flight(1'b0);
+      read_all_registers();
+    endtask
+
+    // allocations still in the partitions' pending writes when the bit is
+    // set, read by predictions before they land
+    task run_alloc_forward();
+      while (cycle < model.first_cycle + WalkCycles) begin
+        tick(idle_inputs());
+      end
+      for (int round = 0; round < 6; round++) begin
+        flight_round((round % 2 == 0) ? 32'hb : 32'h3, round >= 2, -4 + (round % 3), model.forwarding ? 2 : 0);
+      end
+      report_flight(1'b1);
+      read_all_registers();
+    endtask
+
     task main();
       if (!$value$plusargs("test=%s", test_name)) begin
         test_name = "workload";
@@ -4055,6 +4564,7 @@
         enable_phases = 0;
       end
       trace = $test$plusargs("trace");
+      exact_sync = $test$plusargs("exact_sync");
       cycle_limit = 40000;
 
       tests.delete();
@@ -4070,6 +4580,12 @@
       end
       random = new(seed * 1000 + tests[0].len());
       model = new();
+      // +inject=alloc_disable: the model allocates whatever bit 3 says;
+      // +inject=alloc_flight: it reads CTRL a cycle early
+      model.alloc_disable_ignored = inject == "alloc_disable";
+      if (inject == "alloc_flight") begin
+        model.decision_lead = 2;
+      end
       start_watchdog();
       model_self_test();
       started = 1'b1;
@@ -4120,6 +4636,10 @@
         "aging_forward": run_aging_forward();
         "aging_older": run_aging_older();
         "duplicates": run_duplicates();
+        "alloc_disable": run_alloc_disable();
+        "alloc_flight": run_alloc_flight();
+        "alloc_forward": run_alloc_forward();
+        "alloc_reset": run_alloc_reset();
         "watchdog": begin
           cycle_limit = 2000;
           forever begin
@@ -4215,6 +4735,10 @@
     end
     cfg_rise_time = 0.0;
     cfg_fall_time = 0.0;
+    control_request_seen = 1'b0;
+    control_request_edge = -1;
+    control_window_sent = 1'b0;
+    hold_updates_at_control = 1'b0;
     cfg_edges_released = 0;
     ack_release_checks = 0;
     earliest_ack_edge = 0;
@@ -4266,6 +4790,9 @@
 
   always @(posedge clk) begin
     clk_rise_time = $realtime;
+    if (bench != null) begin
+      bench.watch_control_request();
+    end
   end
 
   always @(rst_n_pin) begin
