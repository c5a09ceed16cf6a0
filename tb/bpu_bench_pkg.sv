// Stimulus for the bpu_top testbench: fetch-side programs and the branch unit.
package bpu_bench_pkg;

  import bpu_model_pkg::*;

  // xorshift64*, so that both simulators see the same stimulus for a seed
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // one fetch block as executed
  class dynamic_block;
    int tag;
    bit thread;
    bit [42:0] pc;
    bit [3:0] mask;
    bit [19:0] offsets;
    bit [3:0] outcome;

    // progress through the machine
    bit requested;
    bit predicted;
    bit resolved;
    bit mispredicted;
    bit flush_done;
    bit update_done;
    longint request_cycle;
    longint resolve_cycle;
    longint retire_cycle;
    bit [5:0] id;
    bit [3:0] direction;
    bit [3:0] executed;
    bit [1:0] wrong_slot;

    function dynamic_block copy();
      dynamic_block other;
      other = new();
      other.thread = thread;
      other.pc = pc;
      other.mask = mask;
      other.offsets = offsets;
      other.outcome = outcome;
      return other;
    endfunction
  endclass

  // Branch behaviour of a slot in a static block.
  localparam int NeverTaken = 0;
  localparam int AlwaysTaken = 1;
  localparam int LoopBranch = 2;
  localparam int Periodic = 3;
  localparam int MostlyTaken = 4;
  localparam int MostlyNotTaken = 5;
  localparam int Coin = 6;
  localparam int Correlated = 7;
  localparam int Behaviours = 8;

  // A thread's program: static blocks in a ring with backward loops and
  // forward jumps, so that paths and histories recur.
  class program_model;
    int size;
    bit [42:0] pc [];
    bit [3:0] mask [];
    bit [19:0] offsets [];
    int behaviour [];
    int period [];
    int visits [];
    int target [];
    int position;
    bit last_taken;
    random_source random;

    function new(random_source source, int blocks, int predictable_percent);
      random = source;
      size = blocks;
      pc = new[size];
      mask = new[size];
      offsets = new[size];
      behaviour = new[size * 4];
      period = new[size * 4];
      visits = new[size * 4];
      target = new[size * 4];
      for (int b = 0; b < size; b++) begin
        bit [4:0] offset;
        bit [19:0] block_offsets;
        pc[b] = random.next();
        case (random.below(10))
          0: mask[b] = 4'b0000;
          1, 2, 3: mask[b] = 4'b0001 << random.below(4);
          4, 5, 6: mask[b] = random.next();
          default: mask[b] = 4'b1111;
        endcase
        offset = random.below(8);
        for (int s = 0; s < 4; s++) begin
          block_offsets[5 * s +: 5] = offset;
          offset = offset + 5'(random.range(1, 7));
        end
        offsets[b] = block_offsets;
        for (int s = 0; s < 4; s++) begin
          int k;
          k = 4 * b + s;
          if (random.chance(predictable_percent)) begin
            case (random.below(5))
              0: behaviour[k] = NeverTaken;
              1: behaviour[k] = LoopBranch;
              2: behaviour[k] = Periodic;
              3: behaviour[k] = Correlated;
              default: behaviour[k] = NeverTaken;
            endcase
          end else begin
            behaviour[k] = MostlyTaken + random.below(3);
          end
          period[k] = random.range(2, 9);
          visits[k] = 0;
          if (behaviour[k] == LoopBranch) begin
            target[k] = (b + size - random.range(0, 3)) % size;
          end else begin
            target[k] = (b + random.range(2, 6)) % size;
          end
        end
      end
      position = 0;
      last_taken = 1'b0;
    endfunction

    function bit outcome_of(int k);
      visits[k]++;
      case (behaviour[k])
        NeverTaken: return 1'b0;
        AlwaysTaken: return 1'b1;
        LoopBranch: return (visits[k] % period[k]) != 0;
        Periodic: return (visits[k] % period[k]) == 0;
        MostlyTaken: return random.chance(85);
        MostlyNotTaken: return random.chance(15);
        Coin: return random.chance(50);
        default: return last_taken;
      endcase
    endfunction

    function dynamic_block next_block(bit thread);
      dynamic_block block;
      int next_position;
      block = new();
      block.thread = thread;
      block.pc = pc[position];
      block.mask = mask[position];
      block.offsets = offsets[position];
      block.outcome = '0;
      next_position = (position + 1) % size;
      for (int s = 0; s < 4; s++) begin
        if (mask[position][s]) begin
          block.outcome[s] = outcome_of(4 * position + s);
          if (block.outcome[s]) begin
            next_position = target[4 * position + s];
            break;
          end
        end
      end
      last_taken = block.outcome != 0;
      position = next_position;
      return block;
    endfunction
  endclass

  // The fetch side and the branch unit around the predictor: requests along
  // the executed path, resolution in order, a flush at the first wrong slot
  // of a mispredicted block, and one update for every surviving block.
  class branch_unit;
    random_source random;
    program_model programs [2];
    dynamic_block stream [2][$];
    dynamic_block in_flight [2][$];
    dynamic_block updates [$];
    dynamic_block by_tag [int];
    int next_tag;

    // knobs
    int request_percent;
    int update_percent;
    int latency_low;
    int latency_high;
    bit flushes;
    bit squash_requests;
    int flight_limit;

    // state
    longint last_request_cycle;
    bit last_request_thread;
    longint flush_accepted_cycle [2];
    dynamic_block flush_wanted [2];
    longint flush_wanted_since [2];
    bit enabled;

    // figures
    longint requests;
    longint resolved_blocks;
    longint mispredicted_blocks;
    longint flushes_accepted;
    longint updates_accepted;
    longint slots_executed;
    longint slots_wrong;

    function new(random_source source, int blocks, int predictable_percent);
      random = source;
      programs[0] = new(source, blocks, predictable_percent);
      programs[1] = new(source, blocks, predictable_percent);
      next_tag = 1;
      request_percent = 100;
      update_percent = 100;
      latency_low = 1;
      latency_high = 12;
      flushes = 1'b1;
      squash_requests = 1'b1;
      flight_limit = 32;
      enabled = 1'b1;
      reset();
    endfunction

    // A core reset loses everything in flight.
    function void reset();
      for (int t = 0; t < 2; t++) begin
        stream[t].delete();
        in_flight[t].delete();
        flush_accepted_cycle[t] = -100;
        flush_wanted[t] = null;
      end
      updates.delete();
      by_tag.delete();
      last_request_cycle = -100;
    endfunction

    function dynamic_block fetch_head(bit thread);
      if (stream[thread].size() == 0) begin
        stream[thread].push_back(programs[thread].next_block(thread));
      end
      return stream[thread][0];
    endfunction

    function bit idle();
      return in_flight[0].size() == 0 && in_flight[1].size() == 0 && updates.size() == 0;
    endfunction

    // a request of this thread may be presented now
    function bit may_request(longint cycle, bit thread);
      if (last_request_cycle == cycle - 1 && last_request_thread == thread) begin
        return 1'b0;
      end
      if (cycle - flush_accepted_cycle[thread] >= 1 && cycle - flush_accepted_cycle[thread] <= 3) begin
        return 1'b0;
      end
      return in_flight[thread].size() < flight_limit;
    endfunction

    function void next_inputs(longint cycle, port_inputs inputs);
      bit [1:0] flush_thread;
      inputs.request_valid = 1'b0;
      inputs.update_valid = 1'b0;
      inputs.flush_valid = 1'b0;
      flush_thread = 2'b10;
      if (!enabled) begin
        return;
      end

      // flush, oldest wish first
      for (int t = 0; t < 2; t++) begin
        if (flush_wanted[t] != null) begin
          if (flush_thread[1] || flush_wanted_since[t] < flush_wanted_since[flush_thread[0]]) begin
            flush_thread = t;
          end
        end
      end
      if (!flush_thread[1]) begin
        dynamic_block block;
        block = flush_wanted[flush_thread[0]];
        inputs.flush_valid = 1'b1;
        inputs.flush_id = block.id;
        inputs.flush_slot = block.wrong_slot;
        inputs.flush_outcome = block.outcome[block.wrong_slot];
      end

      // update at the head of the queue
      if (updates.size() > 0 && random.chance(update_percent)) begin
        dynamic_block block;
        block = updates[0];
        inputs.update_valid = 1'b1;
        inputs.update_id = block.id;
        inputs.update_pc = block.pc;
        inputs.update_offsets = block.offsets;
        inputs.update_executed = block.executed;
        inputs.update_outcome = block.outcome & block.executed;
      end

      // request, threads alternating
      if (random.chance(request_percent)) begin
        bit thread;
        bit chosen;
        chosen = 1'b0;
        thread = (last_request_cycle == cycle - 1) ? !last_request_thread : random.chance(50);
        if (may_request(cycle, thread)) begin
          chosen = 1'b1;
        end else if (last_request_cycle != cycle - 1 && may_request(cycle, !thread)) begin
          thread = !thread;
          chosen = 1'b1;
        end
        // A request of the thread being flushed is squashed; present one now and then.
        if (chosen && inputs.flush_valid && inputs.flush_id[5] == thread && !(squash_requests && random.chance(30))) begin
          chosen = 1'b0;
        end
        if (chosen) begin
          dynamic_block block;
          block = fetch_head(thread);
          block.tag = next_tag;
          next_tag++;
          inputs.request_valid = 1'b1;
          inputs.request_thread = thread;
          inputs.request_pc = block.pc;
          inputs.request_mask = block.mask;
          inputs.request_offsets = block.offsets;
          inputs.request_tag = block.tag;
        end
      end
    endfunction

    // what the branch unit learns at the end of a cycle
    function void observe(longint cycle, port_inputs inputs, bit update_accepted, bit flush_accepted,
                          int request_outcome, block_record delivered);
      // the request
      if (inputs.request_valid) begin
        dynamic_block block;
        bit thread;
        thread = inputs.request_thread;
        block = stream[thread].pop_front();
        last_request_cycle = cycle;
        last_request_thread = thread;
        requests++;
        block.requested = 1'b1;
        block.request_cycle = cycle;
        by_tag[block.tag] = block;
        in_flight[thread].push_back(block);
        if (request_outcome != Served && request_outcome != Squashed) begin
          // dropped: fetch it again
          void'(in_flight[thread].pop_back());
          stream[thread].push_front(block.copy());
        end
      end

      // the delivered prediction
      if (delivered != null && by_tag.exists(delivered.tag)) begin
        dynamic_block block;
        block = by_tag[delivered.tag];
        block.predicted = 1'b1;
        block.id = delivered.id;
        block.direction = delivered.direction;
        block.resolve_cycle = cycle + random.range(latency_low, latency_high);
      end

      // flush: younger blocks of the thread are fetched again
      if (flush_accepted) begin
        bit thread;
        dynamic_block flushed;
        int position;
        thread = inputs.flush_id[5];
        flushed = flush_wanted[thread];
        flush_wanted[thread] = null;
        flushes_accepted++;
        flush_accepted_cycle[thread] = cycle;
        flushed.flush_done = 1'b1;
        position = -1;
        for (int i = 0; i < in_flight[thread].size(); i++) begin
          if (in_flight[thread][i] == flushed) begin
            position = i;
          end
        end
        while (in_flight[thread].size() > position + 1) begin
          dynamic_block younger;
          younger = in_flight[thread].pop_back();
          by_tag.delete(younger.tag);
          stream[thread].push_front(younger.copy());
        end
        // a wrong taken prediction: the rest of the block is fetched again
        if (flushed.outcome[flushed.wrong_slot] == 1'b0) begin
          dynamic_block rest;
          rest = flushed.copy();
          for (int s = 0; s < 4; s++) begin
            if (s <= flushed.wrong_slot) begin
              rest.mask[s] = 1'b0;
              rest.outcome[s] = 1'b0;
            end
          end
          if (rest.mask != 0) begin
            stream[thread].push_front(rest);
          end
        end
        if (flushed.update_done) begin
          flushed.retire_cycle = cycle;
        end
      end

      // update
      if (update_accepted) begin
        dynamic_block block;
        block = updates.pop_front();
        block.update_done = 1'b1;
        updates_accepted++;
        if (!block.mispredicted || block.flush_done) begin
          block.retire_cycle = cycle;
        end
      end

      // resolution, in order per thread
      for (int t = 0; t < 2; t++) begin
        if (flush_wanted[t] == null) begin
          for (int i = 0; i < in_flight[t].size(); i++) begin
            dynamic_block block;
            block = in_flight[t][i];
            if (block.resolved) begin
              continue;
            end
            if (block.predicted && block.resolve_cycle <= cycle) begin
              resolve(block, cycle);
              if (block.mispredicted) begin
                break;
              end
            end else begin
              break;
            end
          end
        end
      end

      // retire, leaving two cycles for the update's reads
      for (int t = 0; t < 2; t++) begin
        while (in_flight[t].size() > 0 && in_flight[t][0].retire_cycle != 0 && in_flight[t][0].retire_cycle + 2 <= cycle) begin
          dynamic_block block;
          block = in_flight[t].pop_front();
          by_tag.delete(block.tag);
        end
      end
    endfunction

    function void resolve(dynamic_block block, longint cycle);
      block.resolved = 1'b1;
      block.executed = '0;
      block.mispredicted = 1'b0;
      resolved_blocks++;
      for (int s = 0; s < 4; s++) begin
        if (block.mask[s]) begin
          block.executed[s] = 1'b1;
          slots_executed++;
          if (block.direction[s] != block.outcome[s]) begin
            slots_wrong++;
            if (flushes) begin
              block.mispredicted = 1'b1;
              block.wrong_slot = s;
              break;
            end
          end
          if (block.outcome[s]) begin
            break;
          end
        end
      end
      if (block.mispredicted) begin
        mispredicted_blocks++;
        flush_wanted[block.thread] = block;
        flush_wanted_since[block.thread] = cycle;
      end
      updates.push_back(block);
    endfunction

  endclass

endpackage
