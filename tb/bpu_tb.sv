// Self-checking testbench of bpu_top against the reference model.
module bpu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bpu_model_pkg::*;
  import bpu_bench_pkg::*;

  // clocks
  real clk_period;
  real cfg_period;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  // ports
  logic        rst_n;
  logic        req_valid;
  logic        req_thread;
  logic [47:5] req_pc;
  logic [3:0]  req_slot_valid;
  logic [19:0] req_slot_offset;
  logic        pred_valid;
  logic [5:0]  pred_id;
  logic [3:0]  pred_dir;
  logic        pred_taken;
  logic [1:0]  pred_slot;
  logic        upd_valid;
  logic        upd_ready;
  logic [5:0]  upd_id;
  logic [47:5] upd_pc;
  logic [19:0] upd_slot_offset;
  logic [3:0]  upd_slot_valid;
  logic [3:0]  upd_taken;
  logic        fl_valid;
  logic        fl_ready;
  logic [5:0]  fl_id;
  logic [1:0]  fl_slot;
  logic        fl_taken;
  logic        cfg_rst_n;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  // The class below writes the drive values above; this process copies them
  // to the DUT's inputs. Verilator does not settle the logic behind a value
  // that a class method writes until the next clock edge, so a module-level
  // process must make the writes.
  logic rst_n_pin;
  logic req_valid_pin;
  logic req_thread_pin;
  logic [47:5] req_pc_pin;
  logic [3:0] req_slot_valid_pin;
  logic [19:0] req_slot_offset_pin;
  logic upd_valid_pin;
  logic [5:0] upd_id_pin;
  logic [47:5] upd_pc_pin;
  logic [19:0] upd_slot_offset_pin;
  logic [3:0] upd_slot_valid_pin;
  logic [3:0] upd_taken_pin;
  logic fl_valid_pin;
  logic [5:0] fl_id_pin;
  logic [1:0] fl_slot_pin;
  logic fl_taken_pin;
  logic cfg_rst_n_pin;
  logic cfg_req_pin;
  logic cfg_write_pin;
  logic [7:0] cfg_addr_pin;
  logic [31:0] cfg_wdata_pin;
  logic scan_en_pin;
  logic [9:0] scan_in_pin;
  event drive_pins;

  always @(drive_pins) begin
    rst_n_pin = rst_n;
    req_valid_pin = req_valid;
    req_thread_pin = req_thread;
    req_pc_pin = req_pc;
    req_slot_valid_pin = req_slot_valid;
    req_slot_offset_pin = req_slot_offset;
    upd_valid_pin = upd_valid;
    upd_id_pin = upd_id;
    upd_pc_pin = upd_pc;
    upd_slot_offset_pin = upd_slot_offset;
    upd_slot_valid_pin = upd_slot_valid;
    upd_taken_pin = upd_taken;
    fl_valid_pin = fl_valid;
    fl_id_pin = fl_id;
    fl_slot_pin = fl_slot;
    fl_taken_pin = fl_taken;
    cfg_rst_n_pin = cfg_rst_n;
    cfg_req_pin = cfg_req;
    cfg_write_pin = cfg_write;
    cfg_addr_pin = cfg_addr;
    cfg_wdata_pin = cfg_wdata;
    scan_en_pin = scan_en;
    scan_in_pin = scan_in;
  end

  bpu_top dut (
    .clk             (clk),
    .rst_n           (rst_n_pin),
    .req_valid       (req_valid_pin),
    .req_thread      (req_thread_pin),
    .req_pc          (req_pc_pin),
    .req_slot_valid  (req_slot_valid_pin),
    .req_slot_offset (req_slot_offset_pin),
    .pred_valid      (pred_valid),
    .pred_id         (pred_id),
    .pred_dir        (pred_dir),
    .pred_taken      (pred_taken),
    .pred_slot       (pred_slot),
    .upd_valid       (upd_valid_pin),
    .upd_ready       (upd_ready),
    .upd_id          (upd_id_pin),
    .upd_pc          (upd_pc_pin),
    .upd_slot_offset (upd_slot_offset_pin),
    .upd_slot_valid  (upd_slot_valid_pin),
    .upd_taken       (upd_taken_pin),
    .fl_valid        (fl_valid_pin),
    .fl_ready        (fl_ready),
    .fl_id           (fl_id_pin),
    .fl_slot         (fl_slot_pin),
    .fl_taken        (fl_taken_pin),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n_pin),
    .cfg_req         (cfg_req_pin),
    .cfg_write       (cfg_write_pin),
    .cfg_addr        (cfg_addr_pin),
    .cfg_wdata       (cfg_wdata_pin),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en_pin),
    .scan_in         (scan_in_pin),
    .scan_out        (scan_out)
  );

  // run settings
  string test_name;
  string tests [$];
  longint seed;
  string inject;
  int enable_phases;
  bit trace;
  longint cycle_limit;

  // results
  int errors;
  longint prediction_checks;
  longint ready_checks;
  longint register_checks;
  longint contract_checks;
  longint directed_checks;

  // reference model and stimulus
  bpu_model model;
  branch_unit traffic;
  random_source random;
  bit traffic_attached;
  int background_reads;
  bit [31:0] revision_register;
  bit revision_known;

  // cycle bookkeeping: cycle n ends with rising edge n
  longint cycle;
  bit started;
  bit release_pending;
  longint reset_assert_cycle;

  // contract checks on the bench's own stimulus
  bit contract_waived;
  longint presented_cycle;
  bit presented_thread;
  longint thread_flush_cycle [2];
  bit [5:0] live_id [2][$];
  bit live_updated [2][$];
  bit update_offered_in_walk;
  longint first_served_cycle;

  // what the last cycle did
  int last_outcome;
  block_record last_served;
  update_result last_update;
  bit last_update_accepted;
  bit last_flush_accepted;

  // a delivered block kept back from the no-op updates, for its own training
  int held_id;

  // predictions by provider table, way, slot and direction
  int provider_cases [MaxTables][2][4][2];

  // aging steps seen as upd_ready low
  bit aging_allowed;
  longint last_aging_cycle;
  longint last_aging_due;
  longint aging_due;
  int aging_steps;

  // register port requester, stepped on cfg_clk
  localparam int PortIdle = 0;
  localparam int PortWaitAck = 1;
  localparam int PortWaitDrop = 2;
  int port_state;
  bit job_posted;
  bit job_busy;
  bit job_write;
  bit [7:0] job_address;
  bit [31:0] job_data;
  bit [31:0] job_value;
  bit job_aborted;
  bit job_checked;
  longint job_first_cycle;
  real job_first_time;
  longint job_ack_cycle;
  int job_timer;
  int reset_phase_seen [4];
  int ack_reset_quarters [4];
  bit cfg_reset_seen;
  int cfg_reset_pulses;
  // rising cfg_clk edges since the later release of rst_n and cfg_rst_n
  int cfg_edges_released;
  int ack_release_checks;
  int earliest_ack_edge;

  // core reset against cfg_clk: cfg_ack may change up to AckDelay after a
  // rising edge, and a fall of rst_n within CfgSetup before an edge may be
  // taken one edge later
  localparam real AckDelay = 1.0;
  localparam real CfgSetup = 0.3;
  real cfg_rise_time;
  real cfg_fall_time;
  real rst_n_fall_time;
  longint rst_n_fall_cycle;
  bit core_reset_at_cfg_edge;
  bit reset_deferred;

  // A core reset lasts at least one cfg_clk period. The bench releases its
  // shortest ones ResetMargin past that, and keeps a timed release ClkGuard
  // clk periods clear of either clk edge, so that edge E is known.
  localparam real ResetMargin = 0.05;
  localparam real ClkGuard = 0.05;
  real clk_rise_time;
  real tick_time;
  bit short_reset;

  // core reset widths as the DUT sees rst_n, counted per test
  bit core_reset_low;
  real core_reset_fall_time;
  int core_resets;
  real shortest_core_reset;

  // a release placed at a phase of the clk period, seen by the model in
  // release_cycle_planned
  longint release_cycle_planned;
  bit release_late;

  // The bench's procedures live in a class, so that each is compiled once
  // rather than copied into every caller.
  class testbench;

    // -------------------------------------------------------------------------
    // reporting

    function void fail(string message);
      errors++;
      if (errors <= 25) begin
        $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
      end
    endfunction

    task finish_run();
      if (model.last_error != "") begin
        fail(model.last_error);
      end
      $display("checks: %0d predictions, %0d ready cycles, %0d register reads, %0d contract, %0d directed",
               prediction_checks, ready_checks, register_checks, contract_checks, directed_checks);
      $display("cycles %0d, errors %0d", cycle, errors);
      if (errors != 0) begin
        $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        $error("bench failed");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    // -------------------------------------------------------------------------
    // watchdog

    task start_watchdog();
      fork
        begin
          @(posedge clk);
          #(cycle_limit * clk_period * 2.0 + 20000.0);
          fail($sformatf("watchdog: no verdict after %0.1f ns", $realtime));
          $display("BENCH FAIL: watchdog in %s", test_name);
          $error("watchdog");
          $finish;
        end
      join_none
    endtask

    // -------------------------------------------------------------------------
    // one clk cycle

    function port_inputs idle_inputs();
      port_inputs inputs;
      inputs = new();
      return inputs;
    endfunction

    function void drive(port_inputs inputs);
      req_valid = inputs.request_valid;
      req_thread = inputs.request_thread;
      req_pc = inputs.request_pc;
      req_slot_valid = inputs.request_mask;
      req_slot_offset = inputs.request_offsets;
      upd_valid = inputs.update_valid;
      upd_id = inputs.update_id;
      upd_pc = inputs.update_pc;
      upd_slot_offset = inputs.update_offsets;
      upd_slot_valid = inputs.update_executed;
      upd_taken = inputs.update_outcome;
      fl_valid = inputs.flush_valid;
      fl_id = inputs.flush_id;
      fl_slot = inputs.flush_slot;
      fl_taken = inputs.flush_outcome;
      -> drive_pins;
    endfunction

    function void check_outputs(block_record expected);
      bit expected_ready;

      if (cycle < 3) begin
        return;
      end
      if ($isunknown({pred_valid, upd_ready, fl_ready})) begin
        fail($sformatf("unknown control output: pred_valid %b upd_ready %b fl_ready %b", pred_valid, upd_ready, fl_ready));
        return;
      end

      // prediction
      if (expected == null) begin
        if (pred_valid !== 1'b0) begin
          fail($sformatf("prediction not expected: id %0d dir %b", pred_id, pred_dir));
        end
      end else begin
        bit [3:0] direction;
        direction = expected.direction;
        if (inject == "prediction" && prediction_checks == 40) begin
          direction = ~direction;
        end
        if (pred_valid !== 1'b1) begin
          fail($sformatf("prediction missing: id %0d of the request in cycle %0d", expected.id, expected.request_cycle));
        end else if (pred_id !== expected.id || pred_dir !== direction || pred_taken !== expected.taken
                     || pred_slot !== expected.end_slot) begin
          fail($sformatf("prediction of the request in cycle %0d: got id %0d dir %b taken %b slot %0d, expected id %0d dir %b taken %b slot %0d",
                         expected.request_cycle, pred_id, pred_dir, pred_taken, pred_slot,
                         expected.id, direction, expected.taken, expected.end_slot));
        end else begin
          prediction_checks++;
        end
      end

      // ready outputs
      expected_ready = model.expected_upd_ready(cycle);
      if (upd_ready !== expected_ready) begin
        if (expected_ready && aging_allowed) begin
          // A step that falls due in the cycle after an update and a flush
          // were accepted together is taken one cycle later, and the next
          // one keeps the period.
          if (last_aging_cycle >= 0) begin
            aging_due = last_aging_due + model.age_period;
            if (cycle != aging_due && !(cycle == aging_due + 1 && model.update_delayed_by_flush(aging_due))) begin
              fail($sformatf("aging step %0d cycles after the last one was due, AGE_PERIOD is %0d", cycle - last_aging_due, model.age_period));
            end
          end else begin
            aging_due = cycle;
          end
          model.aging_step(cycle);
          last_aging_cycle = cycle;
          last_aging_due = aging_due;
          aging_steps++;
        end else begin
          fail($sformatf("upd_ready %b, expected %b", upd_ready, expected_ready));
        end
      end else begin
        ready_checks++;
      end
      expected_ready = model.expected_fl_ready(cycle);
      if (fl_ready !== expected_ready) begin
        fail($sformatf("fl_ready %b, expected %b", fl_ready, expected_ready));
      end
    endfunction

    // The fetch side and branch unit keep the interface's rules; the bench
    // checks its own stimulus against them.
    function void check_contract(port_inputs inputs, bit flush_accepted);
      if (!contract_waived && !model.in_reset && cycle >= model.first_cycle) begin
        if (inputs.request_valid) begin
          contract_checks++;
          if (presented_cycle == cycle - 1 && presented_thread == inputs.request_thread) begin
            fail($sformatf("contract: thread %0d presented in two consecutive cycles", inputs.request_thread));
          end
          if (cycle - thread_flush_cycle[inputs.request_thread] >= 1 && cycle - thread_flush_cycle[inputs.request_thread] <= 3) begin
            fail($sformatf("contract: thread %0d presented %0d cycles after its flush", inputs.request_thread,
                           cycle - thread_flush_cycle[inputs.request_thread]));
          end
          if (cycle < model.fetch_cycle) begin
            fail($sformatf("contract: request in cycle %0d, before cycle F (%0d) of the core reset", cycle, model.fetch_cycle));
          end
        end
        if (inputs.update_valid) begin
          contract_checks++;
          if (!is_live(inputs.update_id)) begin
            fail($sformatf("contract: update names block %0d, which is not in flight", inputs.update_id));
          end
        end
        if (inputs.flush_valid) begin
          contract_checks++;
          if (!is_live(inputs.flush_id)) begin
            fail($sformatf("contract: flush names block %0d, which is not in flight", inputs.flush_id));
          end
        end
      end
      if (inputs.request_valid) begin
        presented_cycle = cycle;
        presented_thread = inputs.request_thread;
      end
      if (flush_accepted) begin
        thread_flush_cycle[inputs.flush_id[5]] = cycle;
      end
    endfunction

    function int live_position(bit [5:0] id);
      for (int i = 0; i < live_id[id[5]].size(); i++) begin
        if (live_id[id[5]][i] == id) begin
          return i;
        end
      end
      return -1;
    endfunction

    function bit is_live(bit [5:0] id);
      return live_position(id) >= 0;
    endfunction

    // deliveries of the thread since its oldest block not yet updated
    function int flight_window(bit thread);
      for (int i = 0; i < live_updated[thread].size(); i++) begin
        if (!live_updated[thread][i]) begin
          return live_updated[thread].size() - i;
        end
      end
      return 0;
    endfunction

    function int in_flight_count(bit thread);
      int count;
      count = 0;
      for (int i = 0; i < live_updated[thread].size(); i++) begin
        if (!live_updated[thread][i]) begin
          count++;
        end
      end
      return count;
    endfunction

    // Blocks that an update or flush may name: delivered, not yet discarded by a
    // flush of an older block, and not yet given out again. A block counts as in
    // flight until its update.
    function void track_outstanding(block_record delivered, port_inputs inputs, bit update_accepted, bit flush_accepted);
      // A block delivered after its thread's flush follows the flushed block,
      // so the fetch side discards it and the branch unit never names it.
      if (delivered != null && delivered.request_cycle != thread_flush_cycle[delivered.thread] - 2) begin
        int position;
        position = live_position(delivered.id);
        if (position >= 0) begin
          if (!contract_waived && !live_updated[delivered.thread][position]) begin
            fail($sformatf("contract: block ID %0d given out again before its update", delivered.id));
          end
          live_id[delivered.thread].delete(position);
          live_updated[delivered.thread].delete(position);
        end
        live_id[delivered.thread].push_back(delivered.id);
        live_updated[delivered.thread].push_back(1'b0);
        if (!contract_waived && in_flight_count(delivered.thread) > 32) begin
          fail($sformatf("contract: %0d blocks of thread %0d in flight", in_flight_count(delivered.thread), delivered.thread));
        end
      end
      if (flush_accepted) begin
        int position;
        bit thread;
        thread = inputs.flush_id[5];
        position = live_position(inputs.flush_id);
        if (position >= 0) begin
          while (live_id[thread].size() > position + 1) begin
            void'(live_id[thread].pop_back());
            void'(live_updated[thread].pop_back());
          end
        end
      end
      if (update_accepted) begin
        int position;
        position = live_position(inputs.update_id);
        if (position >= 0) begin
          live_updated[inputs.update_id[5]][position] = 1'b1;
        end
      end
    endfunction

    task tick(port_inputs inputs);
      block_record expected;
      block_record served;
      update_result update;
      int outcome;
      bit update_accepted;
      bit flush_accepted;

      @(negedge clk);
      cycle++;
      tick_time = $realtime;
      if (release_pending) begin
        rst_n = 1'b1;
        -> drive_pins;
        release_pending = 1'b0;
        model.core_release(cycle);
      end
      if (cycle == release_cycle_planned) begin
        model.core_release(cycle, release_late);
        release_cycle_planned = -1;
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("cycle limit %0d reached", cycle_limit));
        finish_run();
      end

      // outputs of the cycle
      expected = model.expected_prediction(cycle);
      check_outputs(expected);

      // A reset that fell after the last rising edge takes effect at the
      // coming one, so this cycle's outputs were still those of a running core.
      if (reset_deferred) begin
        reset_deferred = 1'b0;
        enter_core_reset();
        expected = null;
      end

      // inputs of the cycle
      if (traffic_attached) begin
        traffic.next_inputs(cycle, inputs);
        // The fetch side starts in cycle F even when the core is ready in F-1.
        if (inject != "early" && !model.in_reset && cycle >= model.first_cycle && cycle < model.fetch_cycle) begin
          inputs.request_valid = 1'b0;
        end
      end
      if (background_reads > 0 && !job_busy && random.chance(background_reads)) begin
        post_access(1'b0, random_address(), 32'h0);
      end
      drive(inputs);
      update_accepted = inputs.update_valid && upd_ready === 1'b1;
      flush_accepted = inputs.flush_valid && fl_ready === 1'b1;
      if (inputs.update_valid && model.walking(cycle) && !model.in_reset) begin
        update_offered_in_walk = 1'b1;
      end
      check_contract(inputs, flush_accepted);
      model.step(cycle, inputs, update_accepted, flush_accepted, outcome, served, update);
      track_outstanding(expected, inputs, update_accepted, flush_accepted);
      if (expected != null) begin
        tally_providers(expected);
      end
      if (traffic_attached) begin
        traffic.observe(cycle, inputs, update_accepted, flush_accepted, outcome, expected);
      end
      if (inputs.update_valid && update_accepted && update != null && !update.known) begin
        fail($sformatf("update of block %0d, which the model never predicted", inputs.update_id));
      end

      if (trace) begin
        show_cycle(inputs, update_accepted, flush_accepted, outcome, served, expected);
      end

      if (outcome == Served && first_served_cycle < 0) begin
        first_served_cycle = cycle;
      end
      last_outcome = outcome;
      last_served = served;
      last_update = update;
      last_update_accepted = update_accepted;
      last_flush_accepted = flush_accepted;
      if (model.last_error != "") begin
        fail(model.last_error);
        model.last_error = "";
      end
      if (errors >= 25) begin
        finish_run();
      end
    endtask

    function void tally_providers(block_record delivered);
      for (int s = 0; s < 4; s++) begin
        if (delivered.mask[s] && delivered.provider_table[s] != NoProvider) begin
          provider_cases[delivered.provider_table[s]][delivered.provider_way[s]][s][delivered.provider_counter[s] >= 4]++;
        end
      end
    endfunction

    // one line per cycle with +trace
    function void show_cycle(port_inputs inputs, bit update_accepted, bit flush_accepted, int outcome,
                             block_record served, block_record delivered);
      string line;
      line = $sformatf("cycle %0d:", cycle);
      if (traffic != null) begin
        line = {line, $sformatf(" [%0d %0d | %0d %0d]", traffic.in_flight[0].size(), traffic.in_flight[1].size(),
                                in_flight_count(0), in_flight_count(1))};
      end
      if (delivered != null) begin
        line = {line, $sformatf(" pred %0d dir %b", delivered.id, delivered.direction)};
      end
      if (inputs.request_valid) begin
        line = {line, $sformatf(" req t%0d mask %b -> %0d", inputs.request_thread, inputs.request_mask, outcome)};
        if (served != null) begin
          line = {line, $sformatf(" id %0d", served.id)};
        end
      end
      if (inputs.update_valid) begin
        line = {line, $sformatf(" upd %0d", inputs.update_id)};
        if (update_accepted) begin
          line = {line, " accepted"};
        end
      end
      if (inputs.flush_valid) begin
        line = {line, $sformatf(" flush %0d slot %0d taken %0d", inputs.flush_id, inputs.flush_slot, inputs.flush_outcome)};
        if (flush_accepted) begin
          line = {line, " accepted"};
        end
      end
      $display("%s", line);
    endfunction

    task idle(int count);
      repeat (count) begin
        tick(idle_inputs());
      end
    endtask

    // -------------------------------------------------------------------------
    // resets

    task power_on_reset();
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      #0.01;
      -> drive_pins;
      reset_assert_cycle = 0;
      model.core_reset();
      idle(4);
      #(cfg_period * 0.31);
      cfg_rst_n = 1'b1;
      -> drive_pins;
      idle(8);
      release_pending = 1'b1;
      idle(1);
    endtask

    // Asserts rst_n at an odd point of the current cycle and releases it as
    // release_core does.
    task core_reset(int extra, real fraction);
      // Assert in the low half of a cycle that the bench has counted, so the
      // edge that first sees the reset is known.
      tick(idle_inputs());
      #(clk_period * fraction);
      assert_core_reset();
      enter_core_reset();
      release_core(extra);
    endtask

    // Asserts rst_n `offset` ns after a rising cfg_clk edge, wherever that
    // falls in the clk period, and releases it at the least width.
    task core_reset_at(real offset);
      real target;
      real remaining;
      target = cfg_rise_time + offset;
      while (target < $realtime + clk_period) begin
        target += cfg_period;
      end
      while (target - $realtime >= clk_period) begin
        tick(idle_inputs());
      end
      // keep clear of the rising clk edge half a period after this tick
      remaining = target - $realtime;
      if (remaining > clk_period * 0.47 && remaining < clk_period * 0.53) begin
        remaining = clk_period * 0.53;
      end
      #(remaining);
      assert_core_reset();
      if (remaining > clk_period * 0.5) begin
        reset_deferred = 1'b1;
      end else begin
        enter_core_reset();
      end
      release_core(0);
    endtask

    task assert_core_reset();
      real since_edge;
      since_edge = $realtime - cfg_rise_time;
      reset_phase_seen[{cfg_req === 1'b1, cfg_ack === 1'b1}]++;
      if (cfg_ack === 1'b1) begin
        ack_reset_quarters[int'(since_edge * 4.0 / cfg_period) % 4]++;
      end
      rst_n = 1'b0;
      -> drive_pins;
      rst_n_fall_time = $realtime;
      rst_n_fall_cycle = cycle;
      check_ack_drop();
    endtask

    // what the model and the bench lose in a core reset
    function void enter_core_reset();
      reset_assert_cycle = cycle;
      model.core_reset();
      first_served_cycle = -1;
      presented_cycle = -100;
      thread_flush_cycle[0] = -100;
      thread_flush_cycle[1] = -100;
      if (traffic_attached) begin
        traffic.reset();
      end
      for (int thread = 0; thread < 2; thread++) begin
        live_id[thread].delete();
        live_updated[thread].delete();
      end
    endfunction

    // cfg_ack is low after the first rising cfg_clk edge past the fall of
    // rst_n, or the second when the fall was inside the first one's setup
    task check_ack_drop();
      fork
        begin
          real fall;
          fall = $realtime;
          @(posedge cfg_clk);
          if ($realtime - fall < CfgSetup) begin
            @(posedge cfg_clk);
          end
          #(AckDelay);
          if (cfg_ack !== 1'b0) begin
            fail("cfg_ack not low after the first cfg_clk edge past the core reset");
          end
        end
      join_none
    endtask

    // Every acknowledge answers one access that the requester still holds
    // up, so it cannot rise while the requester idles or waits for a drop.
    function void check_ack_rise();
      if (port_state != PortWaitAck || cfg_req !== 1'b1) begin
        fail($sformatf("cfg_ack rose with no access waiting for it (cfg_req %b, last access to register 0x%02x)",
                       cfg_req, job_address));
      end
    endfunction

    // cfg_ack first rises at the fifth rising cfg_clk edge after a reset's
    // release (interface specification, section Resets)
    function void check_ack_release();
      int least;
      least = (inject == "ack_release") ? 6 : 5;
      if (cfg_edges_released <= 6) begin
        ack_release_checks++;
        if (ack_release_checks == 1 || cfg_edges_released < earliest_ack_edge) begin
          earliest_ack_edge = cfg_edges_released;
        end
      end
      if (cfg_edges_released < least) begin
        fail($sformatf("cfg_ack rose at cfg_clk edge %0d after a reset's release, before edge %0d",
                       cfg_edges_released, least));
      end
    endfunction

    // cfg_ack leaves a cfg_clk register
    function void check_ack_edge();
      real since;
      since = $realtime - ((inject == "ack_edge") ? cfg_fall_time : cfg_rise_time);
      if (since > AckDelay) begin
        fail($sformatf("cfg_ack changed to %b %0.3f ns after a rising cfg_clk edge", cfg_ack, since));
      end
    endfunction

    // Releases rst_n at the `extra`th falling clk edge past one cfg_clk
    // period after its fall. With extra 0 it goes at the least width and
    // ResetMargin, wherever that falls in the clk period.
    task release_core(int extra);
      if (extra == 0) begin
        release_core_after(cfg_period + ResetMargin);
        return;
      end
      contract_waived = 1'b1;
      while (!short_reset && tick_time + clk_period - rst_n_fall_time < cfg_period) begin
        tick(idle_inputs());
      end
      idle(extra - 1);
      release_pending = 1'b1;
      idle(1);
      contract_waived = 1'b0;
    endtask

    // Releases rst_n `width` ns after its fall, moved later where needed to
    // keep clear of the clk edges.
    task release_core_after(real width);
      real release_time;
      real edge_time;
      real phase;
      longint edge_cycle;
      contract_waived = 1'b1;
      release_time = rst_n_fall_time + width;
      // A deferred reset must reach the model before the release does.
      while (reset_deferred || release_time - $realtime > clk_period * 2.0) begin
        tick(idle_inputs());
      end

      // edge E, the first rising clk edge after the release
      edge_time = clk_rise_time + clk_period;
      edge_cycle = (clk_rise_time > tick_time) ? cycle + 1 : cycle;
      while (edge_time < release_time) begin
        edge_time += clk_period;
        edge_cycle++;
      end
      phase = (release_time - (edge_time - clk_period)) / clk_period;
      if (phase > 1.0 - ClkGuard) begin
        release_time = edge_time + clk_period * ClkGuard;
        edge_time += clk_period;
        edge_cycle++;
      end else if (phase < ClkGuard) begin
        release_time = edge_time - clk_period * (1.0 - ClkGuard);
      end else if (phase > 0.5 - ClkGuard && phase < 0.5 + ClkGuard) begin
        release_time = edge_time - clk_period * (0.5 - ClkGuard);
      end

      // The tick that opens cycle E has passed when E ends the current cycle.
      if (edge_cycle == cycle) begin
        model.core_release(cycle);
      end else begin
        release_cycle_planned = edge_cycle;
        release_late = 1'b0;
      end
      fork
        begin
          #(release_time - $realtime);
          rst_n = 1'b1;
          -> drive_pins;
        end
      join_none
      while (rst_n !== 1'b1) begin
        tick(idle_inputs());
      end
      contract_waived = 1'b0;
    endtask

    // width of every core reset, the power-on one included
    function void watch_core_reset();
      real width;
      // At time 0 the pin may pass through the simulator's start value
      // before the bench drives it, so only its level is taken there.
      if ($realtime == 0.0) begin
        core_reset_low = rst_n_pin !== 1'b1;
        core_reset_fall_time = 0.0;
        return;
      end
      if (rst_n_pin === 1'b1 && core_reset_low) begin
        core_reset_low = 1'b0;
        width = $realtime - core_reset_fall_time;
        core_resets++;
        if (core_resets == 1 || width < shortest_core_reset) begin
          shortest_core_reset = width;
        end
        if (width < cfg_period) begin
          fail($sformatf("contract: core reset held %0.3f ns, less than one cfg_clk period (%0.3f ns)", width, cfg_period));
        end
      end else if (rst_n_pin !== 1'b1 && !core_reset_low) begin
        core_reset_low = 1'b1;
        core_reset_fall_time = $realtime;
      end
    endfunction

    function void report_core_resets(string name);
      $display("core resets in %s: %0d, the shortest %0.3f ns", name, core_resets, shortest_core_reset);
      core_resets = 0;
    endfunction

    // The requester is reset with the port, also by a pulse that no
    // cfg_clk edge sees.
    task assert_cfg_reset();
      cfg_rst_n = 1'b0;
      cfg_req = 1'b0;
      if (job_busy) begin
        job_aborted = 1'b1;
        job_busy = 1'b0;
        job_posted = 1'b0;
      end
      port_state = PortIdle;
      -> drive_pins;
    endtask

    // -------------------------------------------------------------------------
    // register port

    function bit [7:0] random_address();
      bit [7:0] address;
      address = random.below(11) * 4;
      return address | random.below(4);
    endfunction

    function void post_access(bit write, bit [7:0] address, bit [31:0] data);
      job_posted = 1'b1;
      job_busy = 1'b1;
      job_write = write;
      job_address = address;
      job_data = data;
      job_aborted = 1'b0;
      job_checked = 1'b0;
    endfunction

    function void complete_access();
      longint first;
      longint last;
      string expected;
      bit stale;
      // An acknowledge from before a core reset that fell after the last
      // rising cfg_clk edge still shows: the access was performed before the
      // reset, which then cleared the registers.
      stale = job_first_time < rst_n_fall_time && rst_n_fall_time > cfg_rise_time;
      first = job_first_cycle;
      last = job_ack_cycle;
      if (stale) begin
        last = rst_n_fall_cycle;
      end else if (reset_assert_cycle > first) begin
        first = reset_assert_cycle;
      end
      if (job_write) begin
        if (!stale) begin
          model.write_register(job_address, job_data);
        end
        job_checked = 1'b1;
        return;
      end
      register_checks++;
      if ({job_address[7:2], 2'b00} == AddressRevision && !revision_known) begin
        revision_register = job_value;
        revision_known = 1'b1;
        return;
      end
      if (inject == "register" && register_checks == 5) begin
        job_value = job_value ^ 32'h1;
      end
      if (!model.read_allowed(job_address, job_value, first - 1, last, revision_register, expected)) begin
        fail($sformatf("register 0x%02x read 0x%08x between cycles %0d and %0d, expected %s%s",
                       job_address, job_value, first, last, expected,
                       stale ? $sformatf(" (acknowledge of a read performed before the core reset, which fell %0.3f ns ago)",
                                         $realtime - rst_n_fall_time) : ""));
      end
      job_checked = 1'b1;
    endfunction

    // one cfg_clk cycle of the requester, at the falling edge
    function void port_step();
      if (started && $isunknown(cfg_ack)) begin
        fail("cfg_ack unknown");
      end
      if (core_reset_at_cfg_edge && cfg_ack !== 1'b0) begin
        fail("cfg_ack high after a cfg_clk edge that saw the core reset");
      end
      if (cfg_rst_n !== 1'b1) begin
        if (cfg_reset_seen && cfg_ack !== 1'b0) begin
          fail("cfg_ack high in register port reset");
        end
        if (job_busy) begin
          job_aborted = 1'b1;
          job_busy = 1'b0;
          job_posted = 1'b0;
        end
        cfg_req = 1'b0;
        port_state = PortIdle;
        return;
      end
      case (port_state)
        PortIdle: begin
          if (job_posted) begin
            cfg_req = 1'b1;
            cfg_write = job_write;
            cfg_addr = job_address;
            cfg_wdata = job_data;
            job_first_cycle = cycle;
            job_first_time = $realtime;
            job_posted = 1'b0;
            job_timer = 0;
            port_state = PortWaitAck;
            // +inject=ack_rise: the requester forgets an access it raised
            if (inject == "ack_rise" && register_checks == 3) begin
              port_state = PortIdle;
            end
          end
        end
        PortWaitAck: begin
          if (cfg_ack === 1'b1) begin
            job_value = cfg_rdata;
            job_ack_cycle = cycle;
            cfg_req = 1'b0;
            complete_access();
            port_state = PortWaitDrop;
          end else if (rst_n === 1'b1) begin
            job_timer++;
            if (job_timer > 60) begin
              fail($sformatf("no cfg_ack for register 0x%02x", job_address));
              cfg_req = 1'b0;
              job_aborted = 1'b1;
              port_state = PortWaitDrop;
            end
          end
        end
        default: begin
          if (cfg_ack === 1'b0) begin
            port_state = PortIdle;
            job_busy = 1'b0;
          end else if (!job_write && !job_aborted && cfg_rdata !== job_value) begin
            fail($sformatf("cfg_rdata changed under cfg_ack: 0x%08x, 0x%08x when cfg_ack was first seen (rst_n fell %0.3f ns ago)",
                           cfg_rdata, job_value, $realtime - rst_n_fall_time));
          end
        end
      endcase
    endfunction

    task access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value);
      while (job_busy) begin
        tick(idle_inputs());
      end
      post_access(write, address, data);
      while (job_busy) begin
        tick(idle_inputs());
      end
      value = job_value;
    endtask

    task write_register(bit [7:0] address, bit [31:0] data);
      bit [31:0] value;
      access(1'b1, address, data, value);
    endtask

    task read_register(bit [7:0] address, output bit [31:0] value);
      access(1'b0, address, 32'h0, value);
    endtask

    task read_all_registers();
      bit [31:0] value;
      for (int address = 0; address <= 8'h20; address += 4) begin
        read_register(address, value);
      end
    endtask

    // -------------------------------------------------------------------------
    // traffic

    task run_traffic(int cycles);
      traffic_attached = 1'b1;
      idle(cycles);
      traffic_attached = 1'b0;
    endtask

    // stops new requests and lets every block in flight finish
    task drain();
      int saved;
      saved = traffic.request_percent;
      traffic.request_percent = 0;
      traffic_attached = 1'b1;
      for (int i = 0; i < 2000 && !traffic.idle(); i++) begin
        tick(idle_inputs());
      end
      if (!traffic.idle()) begin
        fail("traffic did not drain");
      end
      traffic_attached = 1'b0;
      idle(12);
      traffic.request_percent = saved;
    endtask

    // -------------------------------------------------------------------------
    // directed stimulus

    // A PC whose request on `thread` now reads set `set` of table `table_number`
    // and, in slot `slot` with offset `offset`, carries tag `tag`.
    function bit [42:0] target_pc(bit thread, int table_number, int slot, bit [4:0] offset, bit [6:0] set,
                                            bit [11:0] tag, bit [4:0] column);
      bit [42:0] p;
      bit [11:0] wanted_tag;
      bit [6:0] wanted_index;
      wanted_index = set ^ model.index_fold[thread][table_number];
      wanted_tag = tag ^ model.tag_fold[thread][table_number] ^ {offset, 7'b0};
      p = random.next();
      p[11:7] = column;
      p[42:31] = p[42:31] ^ tag_hash(p) ^ wanted_tag;
      p[6:0] = p[6:0] ^ index_hash(p) ^ wanted_index;
      return p;
    endfunction

    // a column whose base counters of the given slots read weakly not-taken
    function bit [4:0] quiet_column(bit [6:0] row, bit [3:0] slots);
      for (int tries = 0; tries < 64; tries++) begin
        bit [4:0] column;
        bit quiet;
        column = random.below(32);
        quiet = 1'b1;
        for (int s = 0; s < 4; s++) begin
          bit [63:0] value;
          value = model.visible_row(1'b1, s, 1'b0, row, cycle + 8);
          if (slots[s] && value[2 * column +: 2] != 2'b01) begin
            quiet = 1'b0;
          end
        end
        if (quiet) begin
          return column;
        end
      end
      return random.below(32);
    endfunction

    function bit [19:0] random_offsets();
      return random.next();
    endfunction

    // the model's prediction for a request presented in the next cycle
    function block_record preview(bit thread, bit [42:0] pc, bit [3:0] mask, bit [19:0] offsets);
      return model.evaluate(thread, pc, mask, offsets, cycle + 1);
    endfunction

    // Directed cases pick their PCs through the model, so that no stray tag
    // match spoils a setup. The histories of these cases are mostly zeros, in
    // which many tables share a fold and an entry of an earlier case can
    // alias; a case that meets one stirs the history and starts again.
    function bit no_stray_hit(block_record record, bit [3:0] mask, bit [MaxTables-1:0] allowed);
      for (int s = 0; s < 4; s++) begin
        if (mask[s] && (record.hits[s] & ~allowed) != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit clean_pc(bit thread, bit [3:0] mask, bit [19:0] offsets, output bit [42:0] pc);
      for (int tries = 0; tries < 20; tries++) begin
        pc = random.next();
        if (no_stray_hit(preview(thread, pc, mask, offsets), mask, '0)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // target_pc, with weakly not-taken base counters and tag matches only in
    // the tables that `allowed` names (default the target table). The other
    // tables' sets and tags do not depend on the PC's free bits, so one try
    // decides.
    function bit clean_target(bit thread, int table_number, int slot, bit [6:0] set, bit [11:0] tag, bit [3:0] mask,
                              bit [19:0] offsets, bit [MaxTables-1:0] allowed, output bit [42:0] pc);
      if (allowed == 0) begin
        allowed = MaxTables'(1) << table_number;
      end
      pc = target_pc(thread, table_number, slot, offsets[5 * slot +: 5], set, tag,
                     quiet_column(set ^ model.index_fold[thread][table_number], mask));
      return no_stray_hit(preview(thread, pc, mask, offsets), mask, allowed);
    endfunction

    // Shifts random bits into a thread's history: blocks flushed at a random
    // slot with a random outcome.
    task stir(bit thread, int steps);
      for (int i = 0; i < steps; i++) begin
        block_record record;
        longint accepted;
        bit [1:0] slot;
        bit outcome;
        present_fresh(thread, 4'b1111, record);
        await_delivery(record);
        slot = random.below(4);
        outcome = random.chance(50);
        flush_block(record, slot, outcome, accepted);
      end
      idle(3);
    endtask

    function bit request_allowed(longint at, bit thread);
      if (presented_cycle == at - 1 && presented_thread == thread) begin
        return 1'b0;
      end
      if (at - thread_flush_cycle[thread] >= 1 && at - thread_flush_cycle[thread] <= 3) begin
        return 1'b0;
      end
      return at >= model.fetch_cycle;
    endfunction

    // A fresh block's PC and offsets are drawn in two statements, because
    // simulators evaluate the arguments of one call in different orders.
    function port_inputs fresh_request(bit thread, bit [3:0] mask);
      bit [42:0] pc;
      bit [19:0] offsets;
      pc = random.next();
      offsets = random_offsets();
      return request_inputs(thread, pc, mask, offsets);
    endfunction

    task present_fresh(bit thread, bit [3:0] mask, output block_record record);
      port_inputs inputs;
      inputs = fresh_request(thread, mask);
      present(thread, inputs.request_pc, mask, inputs.request_offsets, record);
    endtask

    function port_inputs request_inputs(bit thread, bit [42:0] pc, bit [3:0] mask, bit [19:0] offsets);
      port_inputs inputs;
      inputs = new();
      inputs.request_valid = 1'b1;
      inputs.request_thread = thread;
      inputs.request_pc = pc;
      inputs.request_mask = mask;
      inputs.request_offsets = offsets;
      return inputs;
    endfunction

    // presents a request in the next cycle in which its thread may go
    task present(bit thread, bit [42:0] pc, bit [3:0] mask, bit [19:0] offsets, output block_record record);
      while (!request_allowed(cycle + 1, thread) || flight_window(thread) >= 28) begin
        if (flight_window(thread) >= 28) begin
          retire_outstanding();
        end else begin
          tick(idle_inputs());
        end
      end
      tick(request_inputs(thread, pc, mask, offsets));
      record = last_served;
      if (record == null) begin
        fail($sformatf("directed request of thread %0d not served", thread));
      end
    endtask

    task await_delivery(block_record record);
      while (record != null && cycle < record.delivery_cycle) begin
        tick(idle_inputs());
      end
    endtask

    task update_block(block_record record, bit [3:0] executed, bit [3:0] outcome, output longint accepted,
                                output update_result result);
      port_inputs inputs;
      inputs = new();
      inputs.update_valid = 1'b1;
      inputs.update_id = record.id;
      inputs.update_pc = record.pc;
      inputs.update_offsets = record.offsets;
      inputs.update_executed = executed;
      inputs.update_outcome = outcome & executed;
      do begin
        tick(inputs);
      end while (!last_update_accepted);
      accepted = cycle;
      result = last_update;
    endtask

    task flush_block(block_record record, bit [1:0] slot, bit outcome, output longint accepted);
      port_inputs inputs;
      inputs = new();
      inputs.flush_valid = 1'b1;
      inputs.flush_id = record.id;
      inputs.flush_slot = slot;
      inputs.flush_outcome = outcome;
      do begin
        tick(inputs);
      end while (!last_flush_accepted);
      accepted = cycle;
    endtask

    task await_landing(update_result result);
      while (cycle < result.landing) begin
        tick(idle_inputs());
      end
    endtask

    // updates that train nothing, for blocks that directed cases leave in flight
    task retire_outstanding();
      for (int thread = 0; thread < 2; thread++) begin
        for (int i = 0; i < live_id[thread].size(); i++) begin
          if (!live_updated[thread][i]) begin
            block_record record;
            longint accepted;
            update_result result;
            record = model.metadata[live_id[thread][i]];
            update_block(record, 4'b0000, 4'b0000, accepted, result);
          end
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // model self-test, on hand-worked cases

    task model_self_test();
      bpu_model scratch;
      bit [3:0] bits;
      int count;
      int failures;
      random_source local_random;
      failures = 0;

      // hashes
      if (index_hash(43'h1 << 42) != (inject == "model" ? 7'h02 : 7'h01) || tag_hash(43'h1 << 42) != 12'h800) failures++;
      if (index_hash(43'h7f) != 7'h7f || tag_hash(43'h7f) != 12'h000) failures++;
      if (index_hash(43'h1 << 18) != 7'h10 || tag_hash(43'h1 << 18) != 12'h800) failures++;
      if (base_column(43'h1f << 7) != 5'h1f) failures++;

      // shift counts: mask 1111 slot 1 taken shifts 0 then 1; mask 1010 not taken shifts two zeros
      count = block_bits(4'b1111, 1'b1, 1, bits);
      if (count != 2 || bits[1:0] != 2'b10) failures++;
      count = block_bits(4'b1010, 1'b0, 0, bits);
      if (count != 2 || bits[1:0] != 2'b00) failures++;
      count = block_bits(4'b0000, 1'b0, 0, bits);
      if (count != 0) failures++;
      count = block_bits(4'b0100, 1'b1, 2, bits);
      if (count != 1 || bits[0] != 1'b1) failures++;
      count = block_bits(4'b1011, 1'b1, 3, bits);
      if (count != 3 || bits[2:0] != 3'b100) failures++;

      // folds kept step by step equal folds recomputed from the history
      scratch = new();
      scratch.configure(32'h0000_0401);
      local_random = new(seed + 17);
      for (int block = 0; block < 300; block++) begin
        int shifts;
        shifts = local_random.below(5);
        scratch.shift_thread(1'b0, shifts, local_random.next());
        for (int j = 0; j < scratch.tables; j++) begin
          if (scratch.index_fold[0][j] != index_fold_of(scratch.history[0], scratch.lengths[j])
              || scratch.tag_fold[0][j] != tag_fold_of(scratch.history[0], scratch.lengths[j])) begin
            failures++;
          end
        end
      end

      // one bit through a length-6 fold: in at bit 0, at bit 5 five blocks on, then out
      scratch = new();
      scratch.configure(32'h0000_0401);
      scratch.shift_thread(1'b1, 1, 4'b0001);
      if (scratch.index_fold[1][0] != 7'h01 || scratch.tag_fold[1][0] != 12'h001) failures++;
      scratch.shift_thread(1'b1, 4, 4'b0000);
      scratch.shift_thread(1'b1, 1, 4'b0000);
      if (scratch.index_fold[1][0] != 7'h20 || scratch.tag_fold[1][0] != 12'h020) failures++;
      scratch.shift_thread(1'b1, 1, 4'b0000);
      if (scratch.index_fold[1][0] != 7'h00 || scratch.tag_fold[1][0] != 12'h000) failures++;

      // targeted PCs reach their set and tag
      for (int i = 0; i < 50; i++) begin
        bit [42:0] p;
        bit [6:0] set;
        bit [11:0] tag;
        bit [4:0] offset;
        int j;
        set = random.next();
        tag = random.next();
        offset = random.next();
        j = random.below(model.tables);
        p = target_pc(i % 2, j, 0, offset, set, tag, 5'd9);
        if ((index_hash(p) ^ model.index_fold[i % 2][j]) != set
            || (tag_hash(p) ^ model.tag_fold[i % 2][j] ^ {offset, 7'b0}) != tag || base_column(p) != 5'd9) begin
          failures++;
        end
      end

      directed_checks += 64;
      if (failures != 0) begin
        fail($sformatf("model self-test: %0d hand-worked cases failed", failures));
      end
    endtask

    // -------------------------------------------------------------------------
    // runs

    // sustained throughput: a request every cycle, updates flowing, no flush
    task run_workload();
      longint delivered;
      real start_ns;
      traffic = new(random, 48, 85);
      // One update port serves one prediction a cycle only if blocks resolve
      // at the rate they are predicted, so the latency is fixed here.
      traffic.flushes = 1'b0;
      traffic.latency_low = 6;
      traffic.latency_high = 6;
      traffic_attached = 1'b1;
      idle(model.first_cycle + WalkCycles + 600 - cycle);

      start_ns = $realtime;
      delivered = 0;
      for (int i = 0; i < 1000; i++) begin
        if (inject == "alternation" && i == 500) begin
          traffic_attached = 1'b0;
          tick(request_inputs(presented_thread, 43'h1234, 4'b0001, 20'h0));
          traffic_attached = 1'b1;
        end else begin
          tick(idle_inputs());
        end
        if (pred_valid === 1'b1) begin
          delivered++;
        end
      end
      $display("FIGURE blocks_per_kcycle %0d", delivered);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      if (delivered != 1000) begin
        fail($sformatf("%0d predictions in 1000 cycles of full load", delivered));
      end
      drain();
      read_all_registers();
      $display("workload: %0d blocks, %0d of %0d executed slots mispredicted",
               traffic.resolved_blocks, traffic.slots_wrong, traffic.slots_executed);
    endtask

    // the branch unit with flushes, register reads alongside; the phases
    // differ in load, update backlog and resolution latency
    task run_random();
      int request_percent [4] = '{85, 100, 60, 95};
      int update_percent [4] = '{85, 100, 45, 90};
      int latency_high [4] = '{20, 6, 30, 40};
      traffic = new(random, 40, 70);
      if (inject == "flight") begin
        traffic.flight_limit = 40;
        traffic.latency_low = 60;
        traffic.latency_high = 80;
      end
      if (inject == "restore") begin
        traffic.squash_requests = 1'b0;
      end
      for (int phase = 0; phase < 4; phase++) begin
        if (enable_phases != 0 && phase > 0) begin
          bit [31:0] control;
          // phase 1 predicts from the base counters alone, phase 2 trains nothing
          control = (phase == 3) ? 32'h3 : {29'd0, random.chance(50), (phase == 1) ? 2'b10 : 2'b01};
          write_register(AddressControl, control);
          $display("phase %0d: CTRL 0x%0x", phase, control);
        end
        traffic.request_percent = request_percent[phase];
        traffic.update_percent = update_percent[phase];
        if (inject != "flight") begin
          traffic.latency_high = latency_high[phase];
        end
        background_reads = 30;
        traffic_attached = 1'b1;
        for (int i = 0; i < 2000; i++) begin
          if (inject == "restore" && traffic.flush_accepted_cycle[0] == cycle - 1) begin
            traffic_attached = 1'b0;
            tick(idle_inputs());
            tick(request_inputs(1'b0, 43'h55, 4'b0001, 20'h0));
            traffic_attached = 1'b1;
          end
          tick(idle_inputs());
        end
        background_reads = 0;
        drain();
        read_all_registers();
      end
      $display("random: %0d blocks resolved, %0d mispredicted, %0d flushes, %0d updates, %0d of %0d slots mispredicted",
               traffic.resolved_blocks, traffic.mispredicted_blocks, traffic.flushes_accepted, traffic.updates_accepted,
               traffic.slots_wrong, traffic.slots_executed);
    endtask

    // core reset alone in mid-traffic, with a request in cycle F and an update
    // and a flush offered during the walk
    task run_core_reset();
      bit [31:0] value;
      int extra [3] = '{4, 1, 0};
      traffic = new(random, 40, 70);
      traffic.request_percent = 100;
      traffic.latency_high = 8;
      for (int round = 0; round < 3; round++) begin
        // registers away from their reset values
        write_register(AddressAgePeriod, 32'h1234 + round);
        contract_waived = 1'b1;
        while (!request_allowed(cycle + 1, 1'b0) || !request_allowed(cycle + 2, 1'b0)) begin
          tick(idle_inputs());
        end
        tick(request_inputs(1'b0, 43'h100 + round, 4'b0001, 20'h0));
        tick(request_inputs(1'b0, 43'h200 + round, 4'b0001, 20'h0));
        contract_waived = 1'b0;
        idle(4);
        retire_outstanding();

        traffic_attached = 1'b1;
        idle(300 + random.below(100));
        if (round == 1) begin
          // into a flush's restore
          for (int i = 0; i < 400 && !last_flush_accepted; i++) begin
            tick(idle_inputs());
          end
        end
        update_offered_in_walk = 1'b0;
        // +inject=short_reset releases round 0 after four clk cycles alone
        short_reset = inject == "short_reset" && round == 0;
        core_reset(extra[round], 0.07 + 0.13 * round);
        short_reset = 1'b0;
        $display("core reset %0d: asserted in cycle %0d, F is cycle %0d", round, reset_assert_cycle, model.fetch_cycle);

        // registers read during the walk
        read_register(AddressStatus, value);
        read_register(AddressAgePeriod, value);
        read_register(AddressControl, value);
        while (cycle < model.first_cycle + WalkCycles + 40) begin
          tick(idle_inputs());
        end
        read_register(AddressStatus, value);
        if (!update_offered_in_walk) begin
          fail("no update was offered during the walk");
        end
        if (first_served_cycle != model.fetch_cycle) begin
          fail($sformatf("first request served in cycle %0d, F is cycle %0d", first_served_cycle, model.fetch_cycle));
        end
        directed_checks++;
        idle(200);
        traffic_attached = 1'b0;
        drain();
        read_all_registers();
      end

      // A reset with nothing in flight, the settings and counters away from
      // their reset values, and no event in the reset cycles to clock the
      // counters.
      aging_allowed = 1'b1;
      last_aging_cycle = -1;
      write_register(AddressAgePeriod, 32'h0042);
      write_register(AddressControl, 32'h5);
      idle(8);
      core_reset(2, 0.41);
      aging_allowed = 1'b0;
      while (cycle < model.first_cycle + WalkCycles + 4) begin
        tick(idle_inputs());
      end
      read_all_registers();
    endtask

    // register port reset alone, in mid-traffic and mid-access
    task run_cfg_reset();
      bit [31:0] value;
      real delays [8] = '{1.3, 6.7, 13.1, 21.9, 27.3, 33.7, 41.1, 52.9};
      traffic = new(random, 40, 70);
      traffic.request_percent = 90;
      traffic_attached = 1'b1;
      idle(200);
      foreach (delays[i]) begin
        bit [7:0] address;
        address = (i % 2 == 0) ? AddressPredictions : AddressControl;
        while (job_busy) begin
          tick(idle_inputs());
        end
        post_access(1'b0, address, 32'h0);
        while (port_state == PortIdle) begin
          tick(idle_inputs());
        end
        cfg_reset_pulses = 0;
        fork
          begin
            #(delays[i]);
            assert_cfg_reset();
            #(cfg_period * (2.0 + 0.37 * (i % 3)));
            cfg_rst_n = 1'b1;
            -> drive_pins;
            cfg_reset_pulses++;
          end
        join_none
        while (cfg_reset_pulses == 0) begin
          tick(idle_inputs());
        end
        // an access in the first cfg_clk cycle after the release
        post_access(1'b0, address, 32'h0);
        while (job_busy) begin
          tick(idle_inputs());
        end
        if (job_aborted || !job_checked) begin
          fail("register access after the register port reset did not complete");
        end
        directed_checks++;
        idle(30 + random.below(40));
      end

      // a reset held across a single cfg_clk edge, and one between two edges
      for (int edges = 1; edges >= 0; edges--) begin
        while (job_busy) begin
          tick(idle_inputs());
        end
        post_access(1'b0, AddressPredictions, 32'h0);
        while (port_state == PortIdle) begin
          tick(idle_inputs());
        end
        cfg_reset_pulses = 0;
        fork
          begin
            @(posedge cfg_clk);
            #1.0;
            assert_cfg_reset();
            repeat (edges) begin
              @(posedge cfg_clk);
            end
            #(edges == 0 ? 4.0 : 1.0);
            cfg_rst_n = 1'b1;
            -> drive_pins;
            cfg_reset_pulses++;
          end
        join_none
        while (cfg_reset_pulses == 0) begin
          tick(idle_inputs());
        end
        post_access(1'b0, AddressControl, 32'h0);
        while (job_busy) begin
          tick(idle_inputs());
        end
        if (job_aborted || !job_checked) begin
          fail($sformatf("register access after a reset across %0d cfg_clk edges did not complete", edges));
        end
        directed_checks++;
        idle(30);
      end
      traffic_attached = 1'b0;
      drain();
      read_all_registers();
      $display("acknowledges within six cfg_clk edges of a reset's release: %0d, the earliest at edge %0d",
               ack_release_checks, earliest_ack_edge);
      if (ack_release_checks == 0) begin
        fail("cfg_reset: no acknowledge came within six cfg_clk edges of a reset's release");
      end
    endtask

    // every register, and a core reset during each phase of a handshake
    task run_registers();
      bit [31:0] value;
      bit [31:0] patterns [4] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h0000_0003};
      real points [5] = '{0.3, 2.6, 4.9, 7.2, 9.5};
      traffic = new(random, 40, 70);
      traffic.request_percent = 50;

      read_register(AddressRevision, value);
      foreach (patterns[i]) begin
        write_register(AddressControl, patterns[i] & 32'hffff_fffb);
        read_register(AddressControl, value);
        write_register(AddressAgePeriod, patterns[i]);
        read_register(AddressAgePeriod, value);
      end
      write_register(AddressAgePeriod, 32'h0);

      // sticky status bits and write-one-to-clear
      make_alternation_drop();
      make_restore_drop();
      read_register(AddressStatus, value);
      write_register(AddressStatus, 32'h0000_0004);
      read_register(AddressStatus, value);
      write_register(AddressStatus, 32'h0000_0001);
      read_register(AddressStatus, value);
      write_register(AddressStatus, 32'h0000_0002);
      read_register(AddressStatus, value);

      // counters under traffic, then cleared in a quiet spell
      traffic_attached = 1'b1;
      for (int i = 0; i < 12; i++) begin
        read_register(AddressPredictions + 4 * (i % 5), value);
      end
      traffic_attached = 1'b0;
      drain();
      read_all_registers();
      for (int address = AddressPredictions; address <= AddressAllocations; address += 4) begin
        write_register(address, random.next());
      end
      read_all_registers();

      // addresses outside the map, and the ignored low address bits
      for (int i = 0; i < 6; i++) begin
        bit [7:0] address;
        address = 8'h24 + 8'(random.below(56)) * 4;
        write_register(address, 32'hffff_ffff);
        read_register(address, value);
      end
      read_all_registers();
      read_register(8'h03, value);
      read_register(8'h22, value);
      write_register(8'h05, 32'h0000_0077);
      read_register(AddressAgePeriod, value);
      write_register(8'h06, 32'h0);

      // core reset in each phase of a read and of a write, at points across
      // the cfg_clk period
      for (int kind = 0; kind < 2; kind++) begin
        for (int phase = 0; phase < 6; phase++) begin
          foreach (points[i]) begin
            register_reset_case(kind == 1, phase, points[i]);
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (reset_phase_seen[p] == 0) begin
          fail($sformatf("no core reset hit handshake phase req %0d ack %0d", p[1], p[0]));
        end
        if (ack_reset_quarters[p] == 0) begin
          fail($sformatf("no core reset with cfg_ack high in quarter %0d of the cfg_clk period", p));
        end
      end
      $display("registers: core resets by phase (req, ack) %0d %0d %0d %0d, with cfg_ack high by quarter %0d %0d %0d %0d",
               reset_phase_seen[0], reset_phase_seen[1], reset_phase_seen[2], reset_phase_seen[3],
               ack_reset_quarters[0], ack_reset_quarters[1], ack_reset_quarters[2], ack_reset_quarters[3]);
    endtask

    // A core reset at a chosen point of one access, `offset` ns after a rising
    // cfg_clk edge: the access must finish with the registers' values after
    // the reset.
    task register_reset_case(bit write, int phase, real offset);
      bit [31:0] value;
      bit done;
      write_register(AddressControl, 32'h1);
      while (job_busy) begin
        tick(idle_inputs());
      end
      if (write) begin
        post_access(1'b1, AddressControl, 32'h2);
      end else begin
        post_access(1'b0, AddressControl, 32'h0);
      end
      while (port_state == PortIdle) begin
        tick(idle_inputs());
      end
      done = 1'b0;
      case (phase)
        // request high, before the core has seen it
        0: idle(1);
        // request high, the core has answered, the acknowledge on its way back
        1: idle(6);
        2: idle(12);
        // Acknowledge high, request still high. The requester lowers the
        // request at the falling cfg_clk edge, so only the points in the
        // first half of the period after the acknowledge rose fall here.
        3: begin
          while (cfg_ack !== 1'b1) begin
            tick(idle_inputs());
          end
        end
        // request low, acknowledge still high
        4: begin
          while (cfg_ack !== 1'b1) begin
            tick(idle_inputs());
          end
          while (cfg_req !== 1'b0) begin
            tick(idle_inputs());
          end
        end
        // acknowledge dropping
        default: begin
          while (job_busy) begin
            tick(idle_inputs());
          end
        end
      endcase
      core_reset_at(offset);
      while (job_busy) begin
        tick(idle_inputs());
      end
      if (!job_checked) begin
        fail($sformatf("%s across a core reset in phase %0d did not complete", write ? "write" : "read", phase));
      end

      // The next access is a write, which must land. An acknowledge left
      // over from a repeated access would complete it unperformed, and the
      // read would show AGE_PERIOD still at 0.
      write_register(AddressAgePeriod, 32'h8000 | random.below(32'h8000));
      read_register(AddressAgePeriod, value);
      read_register(AddressControl, value);
      directed_checks++;
      while (cycle < model.first_cycle + WalkCycles + 8) begin
        tick(idle_inputs());
      end
    endtask

    // a second request of a thread in consecutive cycles
    task make_alternation_drop();
      block_record record;
      bit [42:0] pc;
      pc = random.next();
      contract_waived = 1'b1;
      while (!request_allowed(cycle + 1, 1'b0) || !request_allowed(cycle + 2, 1'b0)) begin
        tick(idle_inputs());
      end
      tick(request_inputs(1'b0, pc, 4'b0011, random_offsets()));
      tick(request_inputs(1'b0, pc + 1, 4'b0011, random_offsets()));
      if (last_outcome != DroppedAlternation) begin
        fail("the model did not drop the second request of a thread");
      end
      contract_waived = 1'b0;
      idle(4);
      retire_outstanding();
    endtask

    // a request of a thread one to three cycles after its flush
    task make_restore_drop();
      block_record record;
      longint accepted;
      present_fresh(1'b1, 4'b0001, record);
      await_delivery(record);
      flush_block(record, 2'd0, 1'b1, accepted);
      contract_waived = 1'b1;
      tick(fresh_request(1'b1, 4'b0001));
      if (last_outcome != DroppedRestore) begin
        fail("the model did not drop a request in the restore window");
      end
      contract_waived = 1'b0;
      idle(4);
      retire_outstanding();
    endtask

    // drop and squash rules, with STATUS and the counters
    task run_drops();
      block_record record;
      block_record older;
      block_record younger;
      longint accepted;
      bit [31:0] value;

      // alternation: the second is dropped, the third served
      contract_waived = 1'b1;
      while (!request_allowed(cycle + 1, 1'b0)) begin
        tick(idle_inputs());
      end
      tick(fresh_request(1'b0, 4'b1111));
      tick(fresh_request(1'b0, 4'b1111));
      expect_outcome(DroppedAlternation, "second request of a thread");
      tick(fresh_request(1'b0, 4'b1111));
      expect_outcome(Served, "request after a dropped one");
      tick(fresh_request(1'b1, 4'b1111));
      expect_outcome(Served, "other thread");
      contract_waived = 1'b0;
      idle(4);
      read_register(AddressStatus, value);
      write_register(AddressStatus, 32'h1);
      read_register(AddressStatus, value);
      retire_outstanding();

      // squash in S0: a request of the thread in the flush cycle, no status
      for (int position = 0; position < 4; position++) begin
        present_fresh(1'b0, 4'b0101, record);
        await_delivery(record);
        idle(1);
        if (position == 0) begin
          port_inputs inputs;
          inputs = fresh_request(1'b0, 4'b0001);
          inputs.flush_valid = 1'b1;
          inputs.flush_id = record.id;
          inputs.flush_slot = 2'd2;
          inputs.flush_outcome = 1'b0;
          while (fl_ready !== 1'b1) begin
            tick(idle_inputs());
          end
          tick(inputs);
          expect_outcome(Squashed, "request in its thread's flush cycle");
          if (!last_flush_accepted) begin
            fail("flush not accepted");
          end
          idle(4);
        end else begin
          // restore window: one request 1, 2 or 3 cycles after the flush
          flush_block(record, 2'd2, 1'b1, accepted);
          contract_waived = 1'b1;
          idle(position - 1);
          tick(fresh_request(1'b0, 4'b0001));
          expect_outcome(DroppedRestore, $sformatf("request %0d cycles after its flush", position));
          contract_waived = 1'b0;
          idle(4 - position);
          present_fresh(1'b0, 4'b0001, younger);
          if (younger != null && younger.id != {record.id[5], record.id[4:0] + 5'd1}) begin
            fail($sformatf("block after a flush of %0d has ID %0d", record.id, younger.id));
          end
          directed_checks++;
        end
        read_register(AddressStatus, value);
        write_register(AddressStatus, 32'h3);
        retire_outstanding();
      end

      // squash in S1 and S2: the thread's requests one and two cycles before the flush
      for (int stage = 1; stage <= 2; stage++) begin
        present_fresh(1'b0, 4'b0011, record);
        await_delivery(record);
        idle(2);
        while (fl_ready !== 1'b1 || !request_allowed(cycle + 1, 1'b0)) begin
          tick(idle_inputs());
        end
        if (stage == 2) begin
          tick(fresh_request(1'b0, 4'b0011));
          tick(fresh_request(1'b1, 4'b0011));
        end else begin
          tick(fresh_request(1'b1, 4'b0011));
          tick(fresh_request(1'b0, 4'b0011));
        end
        flush_block(record, 2'd1, 1'b0, accepted);
        idle(6);
        read_register(AddressStatus, value);
        retire_outstanding();
      end

      // the counters, exactly, in a quiet spell
      idle(10);
      read_all_registers();
      for (int address = AddressPredictions; address <= AddressAllocations; address += 4) begin
        write_register(address, 32'h0);
      end
      read_all_registers();
    endtask

    function void expect_outcome(int outcome, string what);
      directed_checks++;
      if (last_outcome != outcome) begin
        fail($sformatf("%s: model outcome %0d, expected %0d", what, last_outcome, outcome));
      end
    endfunction

    // -------------------------------------------------------------------------
    // directed cases for the review findings

    // Flushes back to an anchor block, so the next request of the thread sees
    // the same history each time, then presents and trains one block there.
    task context_step(block_record anchor, bit [42:0] pc, bit [19:0] offsets, int slot, bit correct,
                      output block_record record);
      longint accepted;
      update_result result;
      flush_block(anchor, 2'd0, 1'b0, accepted);
      present(anchor.thread, pc, 4'b0001 << slot, offsets, record);
      await_delivery(record);
      update_block(record, 4'b0001 << slot, (correct ? record.direction : ~record.direction), accepted, result);
      await_landing(result);
    endtask

    // a block to flush back to, and the thread left at the context after it
    task new_context(bit thread, output block_record anchor);
      longint accepted;
      present_fresh(thread, 4'b0001, anchor);
      await_delivery(anchor);
      flush_block(anchor, 2'd0, 1'b0, accepted);
      idle(3);
    endtask

    task start_again(string what, int attempt);
      retire_outstanding();
      if (attempt == 3) begin
        fail($sformatf("%s: no clean setup in four attempts", what));
      end
      stir(1'b0, 6);
      stir(1'b1, 6);
    endtask

    // R1, one partition: a context climbs to the partition's lowest table
    // and makes that entry useful; a second context on the same set then has
    // to allocate in way 1. In partition 0 the climb stops one table higher,
    // because the base counter that the first step trains agrees with table 0.
    task useful_way_attempt(int p, output bit done);
      block_record anchor;
      block_record record;
      bit [42:0] pc;
      bit [19:0] offsets;
      int slot;
      int target;
      bit [6:0] set;
      bit [11:0] tag;

      done = 1'b0;
      target = (p == 0) ? 1 : p * model.tables_per_partition;
      slot = random.below(4);
      offsets = random_offsets();
      new_context(p % 2, anchor);
      if (!clean_pc(anchor.thread, 4'b0001 << slot, offsets, pc)) begin
        return;
      end
      context_step(anchor, pc, offsets, slot, 1'b0, record);
      for (int level = 0; level < target; level++) begin
        context_step(anchor, pc, offsets, slot, 1'b1, record);
        context_step(anchor, pc, offsets, slot, 1'b0, record);
      end
      context_step(anchor, pc, offsets, slot, 1'b1, record);
      if (record.provider_table[slot] != target) begin
        return;
      end
      set = index_hash(pc) ^ record.index_fold[target];
      tag = tag_hash(pc) ^ record.tag_fold[target] ^ {offsets[5 * slot +: 5], 7'b0};
      retire_outstanding();

      new_context(!(p % 2), anchor);
      offsets = random_offsets();
      if (!clean_target(anchor.thread, target, slot, set, tag ^ 12'h5a3, 4'b0001 << slot, offsets, '0, pc)) begin
        return;
      end
      for (int level = 0; level <= target + 1; level++) begin
        context_step(anchor, pc, offsets, slot, 1'b0, record);
      end
      done = record.provider_table[slot] == target && record.provider_way[slot] == 1'b1;
    endtask

    // R1, one context up through every table
    task every_table_attempt(output bit done);
      block_record anchor;
      block_record record;
      bit [42:0] pc;
      bit [19:0] offsets;
      int slot;
      done = 1'b0;
      slot = random.below(4);
      offsets = random_offsets();
      new_context(1'b0, anchor);
      if (!clean_pc(anchor.thread, 4'b0001 << slot, offsets, pc)) begin
        return;
      end
      for (int level = 0; level <= model.tables; level++) begin
        context_step(anchor, pc, offsets, slot, 1'b0, record);
      end
      done = record.provider_table[slot] == model.tables - 1;
    endtask

    // R1: providers in every partition and both ways, each prediction checked
    // against the model entry by entry
    task providers_case();
      bit done;
      for (int p = 0; p < Partitions; p++) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          useful_way_attempt(p, done);
          if (done) begin
            break;
          end
          start_again($sformatf("R1 partition %0d", p), attempt);
        end
        retire_outstanding();
      end
      for (int attempt = 0; attempt < 4; attempt++) begin
        every_table_attempt(done);
        if (done) begin
          break;
        end
        start_again("R1 climb through every table", attempt);
      end
      retire_outstanding();

      for (int p = 0; p < Partitions; p++) begin
        for (int w = 0; w < 2; w++) begin
          int seen;
          seen = 0;
          for (int l = 0; l < model.tables_per_partition; l++) begin
            seen += model.provider_seen[p * model.tables_per_partition + l][w];
          end
          $display("R1: partition %0d way %0d provided %0d predictions", p, w, seen);
          if (seen == 0) begin
            fail($sformatf("R1: no provider from partition %0d way %0d", p, w));
          end
        end
      end
      for (int j = 0; j < model.tables; j++) begin
        if (model.provider_seen[j][0] == 0) begin
          fail($sformatf("R1: table %0d never provided a prediction", j));
        end
      end
      directed_checks++;
    endtask

    // R2: an allocation between a block's prediction and its update; the
    // stale update then rewrites the whole entry.
    task stale_update_attempt(output bit done);
      block_record anchor;
      block_record stale;
      block_record intruder;
      block_record probe;
      bit [42:0] pc;
      bit [42:0] intruder_pc;
      bit [19:0] offsets;
      bit [19:0] intruder_offsets;
      int slot;
      bit [6:0] set;
      bit [11:0] tag;
      bit [11:0] intruder_tag;
      longint accepted;
      update_result result;

      // an entry in table 0, then a block that it provides, held back
      done = 1'b0;
      slot = random.below(4);
      offsets = random_offsets();
      new_context(1'b0, anchor);
      if (!clean_pc(1'b0, 4'b0001 << slot, offsets, pc)) begin
        return;
      end
      context_step(anchor, pc, offsets, slot, 1'b0, stale);
      flush_block(anchor, 2'd0, 1'b0, accepted);
      present(1'b0, pc, 4'b0001 << slot, offsets, stale);
      await_delivery(stale);
      if (stale.provider_table[slot] != 0) begin
        return;
      end
      set = index_hash(pc) ^ stale.index_fold[0];
      tag = tag_hash(pc) ^ stale.tag_fold[0] ^ {offsets[5 * slot +: 5], 7'b0};

      // another context allocates over the entry
      intruder_offsets = random_offsets();
      intruder_tag = tag ^ 12'h3c5;
      if (!clean_target(1'b1, 0, slot, set, intruder_tag, 4'b0001 << slot, intruder_offsets, '0, intruder_pc)) begin
        return;
      end
      present(1'b1, intruder_pc, 4'b0001 << slot, intruder_offsets, intruder);
      await_delivery(intruder);
      if (intruder.provider_table[slot] != NoProvider || intruder.direction[slot] != 1'b0
          || !intruder.candidate_valid[0][slot] || intruder.candidate_table[0][slot] != 0
          || intruder.candidate_way[0][slot] != stale.provider_way[slot]) begin
        return;
      end
      update_block(intruder, 4'b0001 << slot, 4'b1111, accepted, result);

      // the stale update lands after it
      update_block(stale, 4'b0001 << slot, stale.direction, accepted, result);
      await_landing(result);
      idle(2);
      done = 1'b1;

      // the intruder's context now misses, the stale block's context hits
      for (int tries = 0; tries < 4; tries++) begin
        if (clean_target(1'b1, 0, slot, set, intruder_tag, 4'b0001 << slot, intruder_offsets, '0, intruder_pc)) begin
          break;
        end
        stir(1'b1, 2);
      end
      present(1'b1, intruder_pc, 4'b0001 << slot, intruder_offsets, probe);
      await_delivery(probe);
      if (probe.provider_table[slot] == 0 || probe.direction[slot] != 1'b0) begin
        fail("R2: the intruding entry survived the stale update in the model");
      end
      context_step(anchor, pc, offsets, slot, 1'b1, probe);
      if (probe.provider_table[slot] != 0 || probe.provider_counter[slot] != 3'd5) begin
        fail($sformatf("R2: stale block's entry has counter %0d in the model", probe.provider_counter[slot]));
      end
      directed_checks++;
    endtask

    task stale_update_case();
      bit done;
      for (int attempt = 0; attempt < 4; attempt++) begin
        stale_update_attempt(done);
        if (done) begin
          break;
        end
        start_again("R2", attempt);
      end
      retire_outstanding();
    endtask

    // a PC whose base counter of one slot predicts taken, with no tag match
    task taken_base_pc(int slot, output bit [42:0] pc, output bit [19:0] offsets);
      for (int tries = 0; tries < 20; tries++) begin
        block_record record;
        longint accepted;
        update_result result;
        offsets = random_offsets();
        if (!clean_pc(1'b0, 4'b1111, offsets, pc)) begin
          stir(1'b0, 2);
          continue;
        end
        present(1'b0, pc, 4'b1111, offsets, record);
        await_delivery(record);
        update_block(record, 4'b0001 << slot, 4'b1111, accepted, result);
        await_landing(result);
        if (record.provider_table[slot] == NoProvider && record.base_counter[slot] == 2'b01) begin
          return;
        end
      end
      fail("R3: no base counter trained");
    endtask

    // R3: every mask with every end slot, each followed by a probe whose
    // prediction depends on the whole history
    task end_slot_case();
      bit [42:0] pcs [5];
      bit [19:0] offsets [5];
      int probe_table;
      int probe_slot;
      bit [6:0] probe_set;
      bit [11:0] probe_tag;
      bit found;

      // base counters: slot e taken at pcs[e], none at pcs[4]
      for (int e = 0; e < 4; e++) begin
        taken_base_pc(e, pcs[e], offsets[e]);
      end
      offsets[4] = random_offsets();
      void'(clean_pc(1'b0, 4'b1111, offsets[4], pcs[4]));

      // a taken entry in a long table for the probes
      found = 1'b0;
      for (int j = model.tables - 1; j >= model.tables / 2 && !found; j--) begin
        for (int row = 0; row < Rows && !found; row++) begin
          for (int s = 0; s < 4 && !found; s++) begin
            bit [15:0] entry;
            entry = model.table_rows[j][0][row][16 * s +: 16];
            if (entry[15:4] != 0 && entry[3:1] >= 4) begin
              found = 1'b1;
              probe_table = j;
              probe_slot = s;
              probe_set = row;
              probe_tag = entry[15:4];
            end
          end
        end
      end
      if (!found) begin
        fail("R3: no taken entry in a long table to probe with");
      end

      for (int mask = 0; mask < 16; mask++) begin
        for (int e = 0; e < 5; e++) begin
          block_record record;
          bit thread;
          int wanted;
          thread = (mask + e) % 2;
          wanted = (e < 4 && mask[e]) ? e : 4;

          // a stray tag match in this context: the other thread, or a stirred one
          for (int tries = 0; tries < 6; tries++) begin
            record = preview(thread, pcs[e], mask, offsets[e]);
            if ((record.taken ? record.end_slot : 4) == wanted && no_stray_hit(record, mask, '0)) begin
              break;
            end
            thread = !thread;
            if (tries % 2 == 1) begin
              stir(thread, 1);
            end
          end
          present(thread, pcs[e], mask, offsets[e], record);
          if (found) begin
            block_record probe;
            bit [19:0] probe_offsets;
            bit [42:0] probe_pc;
            probe_offsets = random_offsets();
            for (int tries = 0; tries < 4; tries++) begin
              if (clean_target(thread, probe_table, probe_slot, probe_set, probe_tag, 4'b0001 << probe_slot, probe_offsets,
                               (MaxTables'(1) << (probe_table + 1)) - 1, probe_pc)) begin
                break;
              end
              stir(thread, 1);
            end
            present(thread, probe_pc, 4'b0001 << probe_slot, probe_offsets, probe);
            if (probe != null && (probe.provider_table[probe_slot] != probe_table || !probe.direction[probe_slot])) begin
              fail("R3: probe does not hit its entry in the model");
            end
          end
        end
      end
      idle(4);
      retire_outstanding();
      for (int mask = 0; mask < 16; mask++) begin
        for (int e = 0; e < 5; e++) begin
          if ((e == 4 || mask[e]) && model.end_seen[mask][e] == 0) begin
            fail($sformatf("R3: mask %b never ended at slot %0d (4 for no taken slot)", mask[3:0], e));
          end
        end
      end
      directed_checks++;
    endtask

    // R6: reads of a set in the cycles around a write's landing. The final
    // revision sees writes two edges early, whole entries; the base revision
    // sees them only once landed. Variants: 0 allocation read with the old
    // tag, 1 with the new tag, 2 provider rewrite that turns the direction,
    // 3 two writes to the row in consecutive cycles, 4 an update accepted
    // with a flush, which lands a cycle later.
    task collision_attempt(int variant, output bit done);
      block_record setup;
      block_record writer;
      block_record other;
      block_record flushed;
      block_record preview_record;
      longint accepted;
      update_result result;
      bit [6:0] set;
      int slot;
      int second_slot;
      bit [11:0] old_tag;
      bit [11:0] new_tag;
      bit [11:0] read_tag;
      bit [19:0] offsets;
      bit [19:0] writer_offsets;
      bit [19:0] second_offsets;
      bit [42:0] pc;
      longint landing;
      int telling;
      bit ready;

      // a set whose two entries for the slot are free
      done = 1'b0;
      ready = 1'b0;
      for (int tries = 0; tries < 100 && !ready; tries++) begin
        bit [63:0] way0;
        bit [63:0] way1;
        set = random.next();
        slot = random.below(4);
        way0 = model.table_rows[0][0][set];
        way1 = model.table_rows[0][1][set];
        ready = !way0[16 * slot] && !way1[16 * slot];
      end
      second_slot = (slot + 1 + random.below(3)) % 4;
      offsets = random_offsets();
      old_tag = random.next();
      new_tag = old_tag ^ 12'h6b1;

      // the old entry, taken, in way 0
      if (!clean_target(1'b0, 0, slot, set, old_tag, 4'b0001 << slot, offsets, '0, pc)) begin
        return;
      end
      present(1'b0, pc, 4'b0001 << slot, offsets, setup);
      await_delivery(setup);
      if (setup.direction[slot] || !setup.candidate_valid[0][slot] || setup.candidate_table[0][slot] != 0
          || setup.candidate_way[0][slot] != 1'b0) begin
        return;
      end
      update_block(setup, 4'b0001 << slot, 4'b1111, accepted, result);
      await_landing(result);

      // variant 2 rewrites the provider entry, the others allocate over it
      read_tag = (variant == 1) ? new_tag : old_tag;
      writer_offsets = random_offsets();
      writer_offsets[5 * slot +: 5] = offsets[5 * slot +: 5];
      if (!clean_target(1'b1, 0, slot, set, (variant == 2) ? old_tag : new_tag, 4'b0001 << slot, writer_offsets, '0, pc)) begin
        return;
      end
      preview_record = preview(1'b1, pc, 4'b0001 << slot, writer_offsets);
      if (variant == 2 ? (preview_record.provider_table[slot] != 0 || !preview_record.direction[slot])
                       : (preview_record.direction[slot] || !preview_record.candidate_valid[0][slot]
                          || preview_record.candidate_table[0][slot] != 0 || preview_record.candidate_way[0][slot] != 1'b0)) begin
        return;
      end
      present(1'b1, pc, 4'b0001 << slot, writer_offsets, writer);
      if (variant == 3) begin
        // a second write to the row, one cycle later, in another slot, with a
        // tag that the reads carry in that slot
        second_offsets = random_offsets();
        if (!clean_target(1'b0, 0, second_slot, set, read_tag ^ {second_offsets[5 * second_slot +: 5] ^ offsets[5 * slot +: 5], 7'b0},
                          4'b0001 << second_slot, second_offsets, '0, pc)) begin
          return;
        end
        present(1'b0, pc, 4'b0001 << second_slot, second_offsets, other);
        if (other.direction[second_slot] || !other.candidate_valid[0][second_slot]
            || other.candidate_table[0][second_slot] != 0 || other.candidate_way[0][second_slot] != 1'b0) begin
          return;
        end
        await_delivery(other);
        offsets[5 * second_slot +: 5] = second_offsets[5 * second_slot +: 5];
      end
      if (variant == 4) begin
        present_fresh(1'b0, 4'b0001, flushed);
        await_delivery(flushed);
      end
      await_delivery(writer);
      while (fl_ready !== 1'b1 || upd_ready !== 1'b1) begin
        tick(idle_inputs());
      end

      begin
        port_inputs inputs;
        inputs = new();
        inputs.update_valid = 1'b1;
        inputs.update_id = writer.id;
        inputs.update_pc = writer.pc;
        inputs.update_offsets = writer.offsets;
        inputs.update_executed = 4'b0001 << slot;
        inputs.update_outcome = (variant == 2) ? 4'b0000 : inputs.update_executed;
        if (variant == 4) begin
          inputs.flush_valid = 1'b1;
          inputs.flush_id = flushed.id;
          inputs.flush_slot = 2'd0;
          inputs.flush_outcome = 1'b0;
        end
        tick(inputs);
        if (!last_update_accepted || (variant == 4 && !last_flush_accepted)) begin
          fail($sformatf("R6 variant %0d: update not accepted as planned", variant));
        end
        landing = last_update.landing;
        if (variant == 3) begin
          port_inputs second;
          second = new();
          second.update_valid = 1'b1;
          second.update_id = other.id;
          second.update_pc = other.pc;
          second.update_offsets = other.offsets;
          second.update_executed = 4'b0001 << second_slot;
          second.update_outcome = second.update_executed;
          tick(second);
          if (!last_update_accepted) begin
            fail("R6: second update not accepted");
          end
        end
      end

      // reads from three cycles before the landing to one after
      while (cycle < landing - 4) begin
        tick(idle_inputs());
      end
      telling = 0;
      for (longint at = landing - 3; at <= landing + 1 + (variant == 3); at++) begin
        bit thread;
        bit [3:0] mask;
        block_record early;
        block_record late;
        thread = at % 2;
        if (!request_allowed(at, thread)) begin
          thread = !thread;
        end
        mask = 4'b0001 << slot;
        if (variant == 3) begin
          mask = mask | (4'b0001 << second_slot);
        end
        // A provider rewrite that mispredicts also allocates in table 1.
        void'(clean_target(thread, 0, slot, set, read_tag, mask, offsets, (variant == 2) ? 'b11 : 'b01, pc));
        early = model.evaluate_with(thread, pc, mask, offsets, at, 0);
        late = model.evaluate_with(thread, pc, mask, offsets, at, 2);
        if (early.direction != late.direction) begin
          telling++;
        end
        if (!request_allowed(at, thread)) begin
          fail("R6: read cycle not available");
        end
        tick(request_inputs(thread, pc, mask, offsets));
      end
      idle(4);
      done = telling >= 2;
    endtask

    task collision_case(int variant);
      bit done;
      for (int attempt = 0; attempt < 4; attempt++) begin
        collision_attempt(variant, done);
        if (done) begin
          break;
        end
        start_again($sformatf("R6 variant %0d", variant), attempt);
      end
      directed_checks++;
      retire_outstanding();
    endtask

    task run_directed();
      providers_case();
      stale_update_case();
      end_slot_case();
      for (int variant = 0; variant < 5; variant++) begin
        collision_case(variant);
      end
      idle(10);
      read_all_registers();
    endtask

    // -------------------------------------------------------------------------
    // table ladders

    // a PC with the given index hash, tag hash and base column
    function bit [42:0] hashed_pc(bit [6:0] index_value, bit [11:0] tag_value, bit [4:0] column);
      bit [42:0] p;
      p = random.next();
      p[11:7] = column;
      p[42:31] = p[42:31] ^ tag_hash(p) ^ tag_value;
      p[6:0] = p[6:0] ^ index_hash(p) ^ index_value;
      return p;
    endfunction

    // the oldest delivered block that no update has named, other than the
    // one held back for its own training
    function block_record retire_candidate();
      for (int thread = 0; thread < 2; thread++) begin
        for (int i = 0; i < live_id[thread].size(); i++) begin
          block_record record;
          if (live_updated[thread][i] || int'(live_id[thread][i]) == held_id) begin
            continue;
          end
          record = model.metadata[live_id[thread][i]];
          if (record != null && record.delivery_cycle <= cycle) begin
            return record;
          end
        end
      end
      return null;
    endfunction

    // one cycle, with an update that trains nothing for an older block
    task tick_retiring(port_inputs inputs);
      if (!inputs.update_valid) begin
        block_record record;
        record = retire_candidate();
        if (record != null) begin
          inputs.update_valid = 1'b1;
          inputs.update_id = record.id;
          inputs.update_pc = record.pc;
          inputs.update_offsets = record.offsets;
          inputs.update_executed = 4'b0000;
          inputs.update_outcome = 4'b0000;
        end
      end
      tick(inputs);
    endtask

    task present_retiring(bit thread, bit [42:0] pc, bit [3:0] mask, bit [19:0] offsets, output block_record record);
      while (!request_allowed(cycle + 1, thread) || flight_window(thread) >= 28) begin
        tick_retiring(idle_inputs());
      end
      tick_retiring(request_inputs(thread, pc, mask, offsets));
      record = last_served;
      if (record == null) begin
        fail($sformatf("ladder request of thread %0d not served", thread));
      end
    endtask

    task await_retiring(block_record record);
      while (record != null && cycle < record.delivery_cycle) begin
        tick_retiring(idle_inputs());
      end
    endtask

    // An update and a flush of one block, offered together until both are
    // taken. The flush shifts the valid slots below flush_slot as zeros.
    task train_and_flush(block_record record, bit [3:0] executed, bit [3:0] outcome, bit [1:0] flush_slot,
                         bit flush_outcome, output longint landing);
      bit update_done;
      bit flush_done;
      update_done = 1'b0;
      flush_done = 1'b0;
      landing = cycle;
      while (!update_done || !flush_done) begin
        port_inputs inputs;
        inputs = new();
        if (!update_done) begin
          inputs.update_valid = 1'b1;
          inputs.update_id = record.id;
          inputs.update_pc = record.pc;
          inputs.update_offsets = record.offsets;
          inputs.update_executed = executed;
          inputs.update_outcome = outcome & executed;
        end
        if (!flush_done) begin
          inputs.flush_valid = 1'b1;
          inputs.flush_id = record.id;
          inputs.flush_slot = flush_slot;
          inputs.flush_outcome = flush_outcome;
        end
        tick(inputs);
        if (!update_done && last_update_accepted) begin
          update_done = 1'b1;
          landing = last_update.landing;
        end
        if (!flush_done && last_flush_accepted) begin
          flush_done = 1'b1;
        end
      end
      held_id = -1;
    endtask

    // a block of the given mask that every table misses and whose base
    // counters predict not taken, so that it shifts zeros
    task present_quiet(bit thread, bit [3:0] mask, output block_record record);
      bit [42:0] pc;
      bit [19:0] offsets;
      offsets = random_offsets();
      for (int tries = 0; tries < 20; tries++) begin
        block_record guess;
        pc = random.next();
        guess = preview(thread, pc, mask, offsets);
        if (!guess.taken && no_stray_hit(guess, mask, '0)) begin
          break;
        end
      end
      present_retiring(thread, pc, mask, offsets, record);
    endtask

    task shift_zeros(bit thread, int count);
      while (count > 0) begin
        block_record record;
        longint landing;
        int bits;
        bits = (count > 4) ? 4 : count;
        present_quiet(thread, 4'((1 << bits) - 1), record);
        // Should it end taken after all, the flush puts zeros in its place.
        if (record != null && record.taken) begin
          held_id = record.id;
          await_retiring(record);
          train_and_flush(record, 4'b0000, 4'b0000, 2'(bits - 1), 1'b0, landing);
        end
        count -= bits;
      end
    endtask

    task shift_one(bit thread);
      block_record record;
      longint landing;
      present_quiet(thread, 4'b0001, record);
      if (record != null) begin
        held_id = record.id;
        await_retiring(record);
        train_and_flush(record, 4'b0000, 4'b0000, 2'd0, 1'b1, landing);
      end
    endtask

    // One rung: the ladder block at the zero history, trained slot by slot
    // with or against its prediction, then flushed with four zeros so that
    // the history stays zero. A slot trained against its prediction
    // allocates in the table above its provider. The next rung's request
    // goes `lead` cycles before the writes land, which the final revision
    // forwards from its write stages.
    task ladder_step(bit thread, bit [42:0] pc, bit [19:0] offsets, bit [3:0] executed, bit [3:0] wrong, int lead);
      block_record record;
      longint landing;
      present_retiring(thread, pc, 4'b1111, offsets, record);
      if (record == null) begin
        return;
      end
      held_id = record.id;
      await_retiring(record);
      train_and_flush(record, executed, record.direction ^ wrong, 2'd3, 1'b0, landing);
      while (cycle < landing - lead - 1) begin
        tick_retiring(idle_inputs());
      end
    endtask

    // Climbs every slot from the base counter to the longest table and one
    // step more. A paired slot has a correctly predicted step before each
    // wrong one, which leaves each table's counter on the other side.
    task ladder_climb(bit thread, bit [42:0] pc, bit [19:0] offsets, bit [3:0] paired, bit newer_first);
      int wrong_steps [4];
      block_record record;
      if (model.history[thread][VisibleBits-1:0] != 0) begin
        fail($sformatf("ladder: history of thread %0d is not zero", thread));
        return;
      end
      for (int s = 0; s < 4; s++) begin
        wrong_steps[s] = 0;
      end
      for (int step = 0; step < 2 * model.tables + 2; step++) begin
        bit [3:0] executed;
        bit [3:0] wrong;
        executed = '0;
        wrong = '0;
        for (int s = 0; s < 4; s++) begin
          if (wrong_steps[s] <= model.tables && !(inject == "ladder" && s == 3)) begin
            executed[s] = 1'b1;
            if (!paired[s] || step % 2 == 0) begin
              wrong[s] = 1'b1;
              wrong_steps[s]++;
            end
          end
        end
        if (executed == 0) begin
          break;
        end
        ladder_step(thread, pc, offsets, executed, wrong, model.forwarding ? 1 + ((step + newer_first) % 2) : 0);
      end
      record = preview(thread, pc, 4'b1111, offsets);
      for (int s = 0; s < 4; s++) begin
        if (record.provider_table[s] != model.tables - 1) begin
          fail($sformatf("ladder: slot %0d climbed to table %0d", s, record.provider_table[s]));
        end
      end
      directed_checks++;
    endtask

    // Moves a single one through the history, from position 0 to past the
    // longest table. With the one at position p, L(k) <= p < L(k+1), tables
    // 0 to k read the ladder's set and tags and the longer ones another set,
    // so table k provides and table k-1 gives the alternate. Each probe is
    // flushed with 1 to 4 zeros while the one sits on the next table's taps.
    task ladder_sweep(bit thread, bit [42:0] pc, bit [19:0] offsets, bit train);
      int targets [MaxTables];
      int position;
      int last;
      block_record record;
      longint landing;

      last = model.tables - 2;
      for (int k = 0; k <= last; k++) begin
        targets[k] = model.lengths[k + 1] - 1 - random.below(4);
        if (targets[k] < model.lengths[k]) begin
          targets[k] = model.lengths[k];
        end
      end

      shift_one(thread);
      position = 0;
      for (int k = 0; k <= last; k++) begin
        int count;
        shift_zeros(thread, targets[k] - position);
        position = targets[k];
        present_retiring(thread, pc, 4'b1111, offsets, record);
        if (record == null) begin
          continue;
        end
        held_id = record.id;
        count = 1 + random.below(4);
        if (k < last && count > targets[k + 1] - position) begin
          count = targets[k + 1] - position;
        end
        await_retiring(record);
        train_and_flush(record, train ? 4'b1111 : 4'b0000, record.direction, 2'(count - 1), 1'b0, landing);
        position += count;
      end
      shift_zeros(thread, VisibleBits - position);

      // the longest table, from the zero history
      present_retiring(thread, pc, 4'b1111, offsets, record);
      if (record != null) begin
        held_id = record.id;
        await_retiring(record);
        train_and_flush(record, train ? 4'b1111 : 4'b0000, record.direction, 2'd3, 1'b0, landing);
      end
    endtask

    // A ladder is a set of PCs that read one set of every table at the zero
    // history, with other tags and base columns. The first climbs into way 0
    // and has its entries made useful. The second then finds way 0 taken
    // wherever that worked and climbs into way 1.
    function bit ladder_clean(bit [42:0] pcs [4], bit [19:0] offsets);
      for (int i = 0; i < 4; i++) begin
        if (!no_stray_hit(preview(i % 2, pcs[i], 4'b1111, offsets), 4'b1111, '0)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    task ladder(bit thread, bit [3:0] paired, bit [42:0] pcs [4], bit [19:0] offsets);
      ladder_climb(thread, pcs[0], offsets, paired, 1'b1);
      ladder_sweep(thread, pcs[0], offsets, 1'b1);
      ladder_climb(!thread, pcs[1], offsets, paired, 1'b0);
      ladder_sweep(!thread, pcs[1], offsets, 1'b1);
      ladder_sweep(thread, pcs[0], offsets, 1'b0);
    endtask

    // After a full aging pass only the first PC's entries are made useful
    // again, so a third PC climbing the same set replaces the second one's
    // entries in way 1. A useful bit that aging missed sends it elsewhere.
    task ladder_aging(bit thread, bit [42:0] pcs [4], bit [19:0] offsets, bit [6:0] row);
      int steps;
      steps = aging_steps;
      aging_allowed = 1'b1;
      last_aging_cycle = -1;
      write_register(AddressAgePeriod, 32'd3);
      write_register(AddressControl, 32'h7);
      while (aging_steps - steps < Rows) begin
        tick_retiring(idle_inputs());
      end
      write_register(AddressControl, 32'h3);
      aging_allowed = 1'b0;
      idle(8);
      ladder_sweep(thread, pcs[0], offsets, 1'b1);
      ladder_climb(!thread, pcs[2], offsets, 4'b0000, 1'b1);
      ladder_sweep(!thread, pcs[1], offsets, 1'b0);

      // both ways useful again, then an aging step met in S2
      ladder_sweep(!thread, pcs[2], offsets, 1'b1);
      aging_collision(thread, pcs[3], offsets, row, 2);
      ladder_sweep(thread, pcs[0], offsets, 1'b0);
    endtask

    // A block at the zero history whose allocation candidate depends on one
    // aging step of the ladder's set: the request goes `lead` cycles before
    // the step's write lands, at the end of its S1 (lead 1) or S2 (lead 2).
    // The final revision forwards the cleared useful bits and allocates in
    // the way that the step frees; the base revision sees the set as before.
    task aging_collision(bit thread, bit [42:0] pc, bit [19:0] offsets, bit [6:0] row, int lead);
      block_record record;
      block_record early;
      block_record late;
      longint request_cycle;
      longint accepted;
      update_result result;
      bit telling;

      aging_allowed = 1'b1;
      last_aging_cycle = -1;
      write_register(AddressAgePeriod, 32'd2);
      write_register(AddressControl, 32'h7);
      while (!(last_aging_cycle == cycle && model.age_row == (int'(row) + 1) % Rows)) begin
        tick_retiring(idle_inputs());
      end
      request_cycle = cycle + 6 - lead;
      early = model.evaluate_with(thread, pc, 4'b1111, offsets, request_cycle, 0);
      late = model.evaluate_with(thread, pc, 4'b1111, offsets, request_cycle, 2);
      telling = 1'b0;
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < Partitions; p++) begin
          if (early.candidate_valid[p][s] != late.candidate_valid[p][s]
              || early.candidate_table[p][s] != late.candidate_table[p][s]
              || early.candidate_way[p][s] != late.candidate_way[p][s]) begin
            telling = 1'b1;
          end
        end
      end
      if (!telling) begin
        fail($sformatf("aging collision: the step of set %0d changes no candidate", row));
      end
      while (cycle < request_cycle - 1) begin
        tick_retiring(idle_inputs());
      end
      present_retiring(thread, pc, 4'b1111, offsets, record);
      if (record == null || record.request_cycle != request_cycle) begin
        fail($sformatf("aging collision: request not presented in cycle %0d", request_cycle));
        return;
      end
      // The flush waits until aging is off: an update and a flush accepted
      // together would meet an aging step, which +test=aging_flush covers.
      held_id = record.id;
      await_retiring(record);
      update_block(record, 4'b1111, ~record.direction, accepted, result);
      held_id = -1;
      write_register(AddressControl, 32'h3);
      aging_allowed = 1'b0;
      flush_block(record, 2'd3, 1'b0, accepted);
      while (cycle < result.landing) begin
        tick_retiring(idle_inputs());
      end
      idle(8);
      directed_checks++;
    endtask

    // Updates accepted together with flushes while aging runs: upd_ready
    // shows the aging steps at their period all the same.
    task run_aging_flush();
      aging_allowed = 1'b1;
      last_aging_cycle = -1;
      write_register(AddressAgePeriod, 32'd5);
      write_register(AddressControl, 32'h7);
      for (int i = 0; i < 40; i++) begin
        block_record record;
        longint landing;
        repeat (random.below(5)) begin
          tick_retiring(idle_inputs());
        end
        present_quiet(i % 2, 4'b0001, record);
        if (record != null) begin
          held_id = record.id;
          await_retiring(record);
          train_and_flush(record, 4'b0001, 4'b0000, 2'd0, 1'b0, landing);
        end
      end
      write_register(AddressControl, 32'h3);
      aging_allowed = 1'b0;
      $display("aging_flush: %0d aging steps", aging_steps);
      idle(12);
      read_all_registers();
    endtask

    // Random bits through the history: blocks of random masks that stand as
    // predicted or are flushed at a random slot with a random outcome, so
    // that every fold takes leaving bits through both of its update paths.
    // Zeros then bring the zero history back, and a probe sweep finds any
    // table whose fold went wrong on the way.
    task ladder_noise(bit thread, bit [42:0] pc, bit [19:0] offsets, int blocks);
      for (int i = 0; i < blocks; i++) begin
        block_record record;
        longint landing;
        bit [3:0] mask;
        bit [42:0] noise_pc;
        bit [19:0] noise_offsets;
        mask = random.next();
        noise_pc = random.next();
        noise_offsets = random_offsets();
        present_retiring(thread, noise_pc, mask, noise_offsets, record);
        if (record != null && random.chance(50)) begin
          bit [1:0] flush_slot;
          bit flush_outcome;
          flush_slot = random.below(4);
          flush_outcome = random.chance(50);
          held_id = record.id;
          await_retiring(record);
          train_and_flush(record, 4'b0000, 4'b0000, flush_slot, flush_outcome, landing);
        end
      end
      shift_zeros(thread, VisibleBits);
      ladder_sweep(thread, pc, offsets, 1'b0);
    endtask

    // Right after the walk every entry is zero, so the all-ones tag misses
    // in every set. A row that the walk skipped keeps its power-up contents.
    task walk_probe();
      while (cycle < model.first_cycle + WalkCycles) begin
        tick_retiring(idle_inputs());
      end
      for (int row = 0; row < Rows; row++) begin
        block_record record;
        present_retiring(row % 2, hashed_pc(row, 12'hfff, random.below(32)), 4'b1111, 20'h0, record);
        if (record != null && (!no_stray_hit(record, 4'b1111, '0) || record.taken)) begin
          fail($sformatf("walk probe of set %0d hits in the model", row));
        end
      end
      directed_checks++;
    endtask

    // Every table as provider in both ways, every slot and both directions.
    // The second ladder's set, tags and columns are the complements of the
    // first's, so every tag bit is written and matched as 0 and as 1.
    task run_tables();
      int covered;
      bit [6:0] row;
      bit [42:0] first [4];
      bit [42:0] second [4];
      bit [19:0] offsets;
      bit found;

      walk_probe();
      found = 1'b0;
      for (int tries = 0; tries < 20 && !found; tries++) begin
        bit [11:0] tags [4];
        bit [4:0] columns [4];
        row = random.next();
        offsets = random_offsets();
        tags[0] = random.next();
        columns[0] = random.below(32);
        for (int i = 1; i < 4; i++) begin
          tags[i] = tags[0] ^ 12'(random.next());
          columns[i] = columns[0] ^ 5'(i * 11);
        end
        found = 1'b1;
        for (int i = 0; i < 4; i++) begin
          first[i] = hashed_pc(row, tags[i], columns[i]);
          second[i] = hashed_pc(~row, ~tags[i], ~columns[i]);
          for (int other = 0; other < i; other++) begin
            if ($countones(tags[i] ^ tags[other]) < 2) begin
              found = 1'b0;
            end
          end
        end
        found = found && ladder_clean(first, offsets) && ladder_clean(second, offsets);
      end
      if (!found) begin
        fail("tables: no clean ladder PCs");
        finish_run();
      end

      ladder(1'b0, 4'b0000, first, offsets);
      ladder_noise(1'b0, first[0], offsets, 64);
      ladder_noise(1'b1, first[1], offsets, 64);
      ladder_aging(1'b0, first, offsets, row);

      // In the second ladder way 0 of table 0 holds the second PC's entry
      // and way 1 is free, so the third PC settles there and meets the aging
      // step from table 0, with table 1 as its candidate.
      ladder(1'b1, 4'b1111, second, offsets);
      ladder_noise(1'b1, second[0], offsets, 64);
      ladder_noise(1'b0, second[1], offsets, 64);
      ladder_step(1'b0, second[2], offsets, 4'b1111, 4'b1111, 0);
      aging_collision(1'b0, second[2], offsets, ~row, 1);
      ladder_sweep(1'b1, second[0], offsets, 1'b0);

      covered = 0;
      for (int j = 0; j < model.tables; j++) begin
        for (int w = 0; w < 2; w++) begin
          for (int s = 0; s < 4; s++) begin
            for (int d = 0; d < 2; d++) begin
              if (provider_cases[j][w][s][d] == 0) begin
                fail($sformatf("tables: table %0d way %0d slot %0d never provided direction %0d", j, w, s, d));
              end else begin
                covered++;
              end
            end
          end
        end
      end
      $display("tables: %0d of %0d provider cases (table, way, slot, direction) seen", covered, model.tables * 16);
      directed_checks++;
      idle(12);
      read_all_registers();
    endtask

    // useful-bit aging
    task run_aging();
      bit [31:0] value;
      int steps;
      traffic = new(random, 40, 70);
      traffic.flushes = 1'b0;

      // entries with useful bits set, through training
      traffic_attached = 1'b1;
      idle(1500);
      traffic_attached = 1'b0;
      drain();

      // a few steps with a short period
      aging_allowed = 1'b1;
      last_aging_cycle = -1;
      write_register(AddressAgePeriod, 32'd5);
      write_register(AddressControl, 32'h7);
      idle(60);
      write_register(AddressControl, 32'h3);
      aging_allowed = 1'b0;
      idle(20);
      $display("aging: %0d steps at period 5", aging_steps);
      if (aging_steps < 5) begin
        fail($sformatf("only %0d aging steps in 60 cycles at period 5", aging_steps));
      end

      // period 0 stops aging
      write_register(AddressAgePeriod, 32'd0);
      write_register(AddressControl, 32'h7);
      idle(100);
      write_register(AddressControl, 32'h3);

      // aging under traffic, more than a full pass
      steps = aging_steps;
      aging_allowed = 1'b1;
      last_aging_cycle = -1;
      write_register(AddressAgePeriod, 32'd9);
      write_register(AddressControl, 32'h7);
      traffic_attached = 1'b1;
      idle(1400);
      traffic_attached = 1'b0;
      drain();
      write_register(AddressControl, 32'h3);
      aging_allowed = 1'b0;
      $display("aging: %0d steps at period 9", aging_steps - steps);
      if (aging_steps - steps < 128) begin
        fail("aging did not make a full pass");
      end
      read_all_registers();
    endtask

    // -------------------------------------------------------------------------
    // review findings R16 to R19

    function void expect_id(block_record record, bit thread, bit [4:0] number, string what);
      directed_checks++;
      if (record == null) begin
        fail($sformatf("ids: %s not served", what));
      end else if (record.id != {thread, number}) begin
        fail($sformatf("ids: %s has ID %0d, expected %0d", what, record.id, {thread, number}));
      end
    endfunction

    // presents a request in the next cycle in which its thread may go, with
    // no regard to the blocks in flight
    task present_now(bit thread, bit [42:0] pc, bit [3:0] mask, bit [19:0] offsets, output block_record record);
      while (!request_allowed(cycle + 1, thread)) begin
        tick(idle_inputs());
      end
      tick(request_inputs(thread, pc, mask, offsets));
      record = last_served;
    endtask

    // a slot 0 block that every table misses, predicted not taken, with a
    // candidate for its allocation
    function bit [42:0] missing_pc(bit thread, bit [19:0] offsets);
      bit [42:0] pc;
      for (int tries = 0; tries < 40; tries++) begin
        block_record guess;
        pc = random.next();
        guess = preview(thread, pc, 4'b0001, offsets);
        if (!guess.direction[0] && no_stray_hit(guess, 4'b0001, '0) && guess.candidate_valid[0][0]) begin
          return pc;
        end
      end
      return pc;
    endfunction

    function bit entry_standing(int table_number, bit way, bit [6:0] set, bit [11:0] tag);
      bit [63:0] row;
      if (table_number < 0) begin
        return 1'b0;
      end
      row = model.visible_row(1'b0, table_number, way, set, cycle + 8);
      return row[15:4] == tag;
    endfunction

    // Probes each entry that a kept block allocated, from the thread's
    // present context: a targeted PC must hit it and predict taken.
    task probe_entries(int tables [5], bit ways [5], bit [6:0] sets [5], bit [11:0] tags [5], inout bit [4:0] number,
                       input string when);
      for (int k = 0; k < 5; k++) begin
        bit [42:0] pc;
        bit [19:0] offsets;
        block_record record;
        bit clean;
        if (!entry_standing(tables[k], ways[k], sets[k], tags[k])) begin
          continue;
        end
        clean = 1'b0;
        for (int tries = 0; tries < 4 && !clean; tries++) begin
          offsets = random_offsets();
          clean = clean_target(1'b0, tables[k], 0, sets[k], tags[k], 4'b0001, offsets, '0, pc);
        end
        if (!clean) begin
          continue;
        end
        present_now(1'b0, pc, 4'b0001, offsets, record);
        expect_id(record, 1'b0, number, $sformatf("probe of the entry of kept block %0d %s", k, when));
        number++;
        if (record != null && (record.provider_table[0] != tables[k] || record.provider_way[0] != ways[k]
                               || !record.direction[0])) begin
          fail($sformatf("ids: probe %s of the entry of kept block %0d: provider table %0d way %0d dir %0d, expected table %0d way %0d taken",
                         when, k, record.provider_table[0], record.provider_way[0], record.direction[0], tables[k], ways[k]));
        end
        directed_checks++;
      end
    endtask

    // R16: thread 0 brings 32 blocks in flight, the fifth oldest is flushed
    // and 27 new blocks take the dead IDs. The five kept blocks then train
    // from their checkpoint and metadata rows, and flushes back to two of
    // them are probed through the entries that they allocated.
    task run_ids();
      block_record record;
      block_record blocks [$];
      block_record refill [$];
      bit [4:0] number;
      longint accepted;
      update_result result;
      int tables [5];
      bit ways [5];
      bit [6:0] sets [5];
      bit [11:0] tags [5];

      // a history of random bits, the IDs counted from the reset
      number = 0;
      for (int i = 0; i < 6; i++) begin
        present_fresh(1'b0, 4'b1111, record);
        expect_id(record, 1'b0, number, "block after the reset");
        if (record == null) begin
          return;
        end
        await_delivery(record);
        flush_block(record, 2'(random.below(4)), random.chance(50), accepted);
        number = record.id[4:0] + 5'd1;
      end
      retire_outstanding();
      while (fl_ready !== 1'b1 || upd_ready !== 1'b1) begin
        tick(idle_inputs());
      end

      // 32 blocks in flight; a request dropped for alternation takes no ID
      while (blocks.size() < 32) begin
        bit [42:0] pc;
        bit [19:0] offsets;
        offsets = random_offsets();
        pc = missing_pc(1'b0, offsets);
        present_now(1'b0, pc, 4'b0001, offsets, record);
        expect_id(record, 1'b0, number, $sformatf("block %0d of the window", blocks.size()));
        if (record == null) begin
          return;
        end
        number++;
        blocks.push_back(record);
        if (blocks.size() == 10) begin
          contract_waived = 1'b1;
          tick(fresh_request(1'b0, 4'b0001));
          contract_waived = 1'b0;
          expect_outcome(DroppedAlternation, "ids: second request of thread 0");
        end
      end
      await_delivery(blocks[31]);
      if (in_flight_count(1'b0) != 32) begin
        fail($sformatf("ids: %0d blocks of thread 0 in flight, expected 32", in_flight_count(1'b0)));
      end

      // the fifth oldest flushed, with a request of the thread squashed beside it
      begin
        port_inputs inputs;
        inputs = fresh_request(1'b0, 4'b0001);
        inputs.flush_valid = 1'b1;
        inputs.flush_id = blocks[4].id;
        inputs.flush_slot = 2'd0;
        inputs.flush_outcome = blocks[4].direction[0];
        while (fl_ready !== 1'b1 || !request_allowed(cycle + 1, 1'b0)) begin
          tick(idle_inputs());
        end
        tick(inputs);
        if (!last_flush_accepted) begin
          fail($sformatf("ids: flush of block %0d not accepted", blocks[4].id));
          return;
        end
        expect_outcome(Squashed, "ids: request beside the flush");
      end
      if (inject != "ids") begin
        number = blocks[4].id[4:0] + 5'd1;
      end
      while (blocks.size() > 5) begin
        void'(blocks.pop_back());
      end

      // refill to 32: the last one takes the ID just below the oldest
      for (int i = 0; i < 27; i++) begin
        bit [42:0] pc;
        bit [19:0] offsets;
        offsets = random_offsets();
        pc = missing_pc(1'b0, offsets);
        present_now(1'b0, pc, 4'b0001, offsets, record);
        expect_id(record, 1'b0, number, $sformatf("refill block %0d", i));
        if (record == null) begin
          return;
        end
        number++;
        refill.push_back(record);
      end
      await_delivery(refill[26]);
      if (in_flight_count(1'b0) != 32) begin
        fail($sformatf("ids: %0d blocks of thread 0 in flight after the refill, expected 32", in_flight_count(1'b0)));
      end
      expect_id(refill[26], 1'b0, blocks[0].id[4:0] - 5'd1, "last refill block");

      // the kept blocks mispredicted: each allocates from its own rows
      for (int k = 0; k < 5; k++) begin
        tables[k] = -1;
        update_block(blocks[k], 4'b0001, 4'b0001, accepted, result);
        if (result == null || result.allocations != 1 || blocks[k].direction[0]) begin
          fail($sformatf("ids: update of kept block %0d allocated %0d entries, expected 1", blocks[k].id,
                         result == null ? 0 : result.allocations));
          continue;
        end
        for (int p = 0; p < Partitions; p++) begin
          if (blocks[k].candidate_valid[p][0]) begin
            tables[k] = p * model.tables_per_partition + blocks[k].candidate_table[p][0];
            ways[k] = blocks[k].candidate_way[p][0];
            break;
          end
        end
        if (tables[k] < 0) begin
          continue;
        end
        sets[k] = index_hash(blocks[k].pc) ^ blocks[k].index_fold[tables[k]];
        tags[k] = tag_hash(blocks[k].pc) ^ blocks[k].tag_fold[tables[k]] ^ {blocks[k].offsets[4:0], 7'b0};
      end
      await_landing(result);

      // back to kept block 2
      flush_block(blocks[2], 2'd0, 1'b0, accepted);
      number = blocks[2].id[4:0] + 5'd1;
      probe_entries(tables, ways, sets, tags, number, "after the flush of kept block 2");
      idle(4);

      // back to the oldest, with its own outcome: the thread stands where
      // kept block 1 was predicted, and block 1 again hits its own entry
      flush_block(blocks[0], 2'd0, blocks[0].direction[0], accepted);
      number = blocks[0].id[4:0] + 5'd1;
      present_now(1'b0, blocks[1].pc, 4'b0001, blocks[1].offsets, record);
      expect_id(record, 1'b0, number, "kept block 1 presented again");
      number++;
      if (record != null) begin
        for (int j = 0; j < model.tables; j++) begin
          if (record.index_fold[j] != blocks[1].index_fold[j] || record.tag_fold[j] != blocks[1].tag_fold[j]) begin
            fail($sformatf("ids: after the flush of the oldest block the folds of table %0d differ from kept block 1's", j));
            break;
          end
        end
        if (entry_standing(tables[1], ways[1], sets[1], tags[1]) && (record.provider_table[0] != tables[1] || !record.direction[0])) begin
          fail($sformatf("ids: kept block 1 again: provider table %0d dir %0d, expected table %0d taken",
                         record.provider_table[0], record.direction[0], tables[1]));
        end
        directed_checks++;
      end
      probe_entries(tables, ways, sets, tags, number, "after the flush of the oldest block");
      $display("ids: window from ID %0d, flush of ID %0d, refill up to ID %0d, kept blocks allocated in tables %0d %0d %0d %0d %0d",
               blocks[0].id, blocks[4].id, refill[26].id, tables[0], tables[1], tables[2], tables[3], tables[4]);
      idle(4);
      retire_outstanding();
      idle(10);
      read_all_registers();
    endtask

    // R17: releases of rst_n at several phases of the clk period, each also
    // taken one edge late. For the late case the rise is moved to just after
    // edge E, which is what the synchroniser makes of a rise inside E's
    // recovery window, while the fetch side keeps counting F from E.
    task run_reset_phase();
      real phases [5] = '{0.06, 0.29, 0.5, 0.71, 0.94};
      for (int i = 0; i < 5; i++) begin
        for (int late = 0; late < 2; late++) begin
          reset_phase_case(phases[i], late, (i + late) % 2 == 0, 0.02 + 0.02 * (i % 3));
        end
      end
      idle(10);
      read_all_registers();
    endtask

    task reset_phase_case(real phase, bit late, bit early_request, real after_edge);
      block_record record;
      block_record first;
      longint release_cycle;
      longint fetch;
      longint ready_cycle;
      longint upd_first;
      longint fl_first;

      // blocks in flight when the reset comes
      present_fresh(1'b0, 4'b0011, record);
      present_fresh(1'b1, 4'b0101, record);
      tick(idle_inputs());
      #(clk_period * 0.2);
      assert_core_reset();
      enter_core_reset();
      contract_waived = 1'b1;
      // The earliest release below comes half a clk period after the last
      // tick, and the reset must last one cfg_clk period by then.
      while (tick_time + clk_period * 0.5 - rst_n_fall_time < cfg_period) begin
        tick(idle_inputs());
      end
      idle(random.below(4));
      contract_waived = 1'b0;

      // edge E ends the next cycle
      release_cycle = cycle + 1;
      release_cycle_planned = release_cycle;
      release_late = late ^ (inject == "reset_phase");
      fork
        begin
          #(late ? clk_period * (1.5 + after_edge) : clk_period * (0.5 + phase));
          rst_n = 1'b1;
          -> drive_pins;
        end
      join_none
      fetch = release_cycle + 3;
      ready_cycle = release_cycle + 2 + late;
      while (cycle < fetch - 2) begin
        tick(idle_inputs());
      end

      // F-1 is served exactly when E took the release
      if (early_request) begin
        contract_waived = 1'b1;
        tick(fresh_request(1'b0, 4'b0001));
        contract_waived = 1'b0;
        if ((last_outcome == Served) != !late) begin
          fail($sformatf("reset_phase: request in cycle F-1 (%0d) %s, release at phase %0.2f taken at edge E%s",
                         cycle, last_outcome == Served ? "served" : "not served", phase, late ? "+1" : ""));
        end
        directed_checks++;
      end else begin
        tick(idle_inputs());
      end

      // the first request in F, served in both cases
      tick(fresh_request(1'b1, 4'b0011));
      first = last_served;
      if (cycle != fetch || first == null) begin
        fail($sformatf("reset_phase: request in cycle F (%0d) not served, release at phase %0.2f%s", fetch, phase,
                       late ? " taken late" : ""));
      end else begin
        await_delivery(first);
        if (pred_valid !== 1'b1 || pred_id !== {1'b1, 5'd0}) begin
          fail($sformatf("reset_phase: prediction of the request in F: pred_valid %b pred_id %0d", pred_valid, pred_id));
        end
      end
      directed_checks++;

      // the walk and the ready outputs count from F'
      upd_first = -1;
      fl_first = -1;
      while (cycle < ready_cycle + WalkCycles + 4) begin
        if (cycle + 1 == ready_cycle + WalkCycles - 2 || cycle + 1 == ready_cycle + WalkCycles - 1) begin
          tick(fresh_request(cycle % 2 == 0, 4'b1111));
        end else begin
          tick(idle_inputs());
        end
        if (upd_first < 0 && upd_ready === 1'b1) begin
          upd_first = cycle;
        end
        if (fl_first < 0 && fl_ready === 1'b1) begin
          fl_first = cycle;
        end
      end
      if (upd_first != ready_cycle + WalkCycles || fl_first != ready_cycle + WalkCycles) begin
        fail($sformatf("reset_phase: upd_ready first high in cycle %0d and fl_ready in %0d, expected F'+128 = %0d",
                       upd_first, fl_first, ready_cycle + WalkCycles));
      end
      directed_checks++;
      $display("reset_phase: rise at phase %0.2f%s, F cycle %0d, F' cycle %0d, request in F-1 %s",
               phase, late ? " moved past edge E" : "", fetch, ready_cycle,
               early_request ? (late ? "dropped" : "served") : "not presented");
      retire_outstanding();
      idle(4);
    endtask

    // Trains the base counter of one row, column and slot to weakly taken,
    // with blocks of the given thread.
    task train_base(bit thread, bit [6:0] row, bit [4:0] column, int slot, output bit trained);
      trained = 1'b0;
      for (int round = 0; round < 4; round++) begin
        bit [63:0] value;
        bit [42:0] pc;
        block_record record;
        longint accepted;
        update_result result;
        bit clean;
        value = model.visible_row(1'b1, slot, 1'b0, row, cycle + 8);
        if (value[2 * column +: 2] >= 2) begin
          trained = 1'b1;
          return;
        end
        clean = 1'b0;
        for (int tries = 0; tries < 8 && !clean; tries++) begin
          pc = hashed_pc(row, random.next(), column);
          clean = no_stray_hit(preview(thread, pc, 4'b0001 << slot, 20'h0), 4'b0001 << slot, '0);
        end
        if (!clean) begin
          return;
        end
        present(thread, pc, 4'b0001 << slot, 20'h0, record);
        await_delivery(record);
        update_block(record, 4'b0001 << slot, 4'b1111, accepted, result);
        await_landing(result);
      end
    endtask

    // A block that reads `set` of table 0 with tag `tag` in `slot`, from a
    // given base column, with tag matches only in the tables that `allowed`
    // names. Null when no offsets give a clean one.
    task targeted_block(bit thread, int slot, bit [6:0] set, bit [11:0] tag, bit [4:0] column, bit [MaxTables-1:0] allowed,
                        output block_record record);
      bit [42:0] pc;
      bit [19:0] offsets;
      bit clean;
      record = null;
      clean = 1'b0;
      for (int tries = 0; tries < 6 && !clean; tries++) begin
        offsets = random_offsets();
        pc = target_pc(thread, 0, slot, offsets[5 * slot +: 5], set, tag, column);
        clean = no_stray_hit(preview(thread, pc, 4'b0001 << slot, offsets), 4'b0001 << slot, allowed);
      end
      if (!clean) begin
        return;
      end
      present(thread, pc, 4'b0001 << slot, offsets, record);
      await_delivery(record);
    endtask

    function bit entry_free(bit [6:0] set, int slot, bit [11:0] tag, bit [11:0] other_tag);
      for (int w = 0; w < 2; w++) begin
        bit [63:0] row;
        bit [15:0] entry;
        row = model.visible_row(1'b0, 0, w, set, cycle + 8);
        entry = row[16 * slot +: 16];
        if (entry[0] || entry[15:4] == tag || entry[15:4] == other_tag) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // R18: an update writes (T, 6, 1) into way 0 of table 0, set S, and the
    // aging step of S lands one edge after it, or one edge before it; reads
    // of S come in every cycle while both are held. Reads with tag T check
    // the direction. One read R, on the thread kept quiet until then and
    // with a taken base counter, carries the useful bit that it saw into its
    // own update, and a read with another tag then allocates in way 0 only
    // when that bit is clear, which a last read with tag T shows.
    task aging_forward_attempt(bit aging_first, int lead, output bit done);
      block_record record;
      block_record writer;
      block_record reader;
      block_record other;
      bit thread;
      bit [6:0] set;
      int slot;
      bit [11:0] tag;
      bit [11:0] other_tag;
      bit [19:0] offsets;
      bit [4:0] column;
      bit trained;
      longint step_cycle;
      longint update_cycle;
      longint read_cycle;
      longint last_landing;
      longint accepted;
      update_result result;
      bit expected_useful;
      int telling;

      done = 1'b0;
      thread = random.chance(50);
      set = (model.age_row + 16) % Rows;
      slot = random.below(4);
      tag = random.next();
      other_tag = tag ^ 12'h35a;
      offsets = random_offsets();
      if (tag == 0 || !entry_free(set, slot, tag, other_tag)) begin
        return;
      end

      // R's base counter, trained on the other thread
      column = random.below(32);
      train_base(!thread, set ^ model.index_fold[thread][0], column, slot, trained);
      if (!trained) begin
        return;
      end

      // (T, 4, 0) allocated in way 0, made (T, 5, 1), then the writer
      // predicted from it
      for (int step = 0; step < 3; step++) begin
        bit [42:0] pc;
        if (!clean_target(!thread, 0, slot, set, tag, 4'b0001 << slot, offsets, '0, pc)) begin
          return;
        end
        present(!thread, pc, 4'b0001 << slot, offsets, record);
        await_delivery(record);
        if (step == 0 ? (record.provider_table[slot] != NoProvider || record.direction[slot] || !record.candidate_valid[0][slot]
                         || record.candidate_table[0][slot] != 0 || record.candidate_way[0][slot] != 1'b0)
                      : (record.provider_table[slot] != 0 || record.provider_way[slot] != 1'b0
                         || record.provider_counter[slot] != 3 + step || record.provider_useful[slot] != (step == 2)
                         || record.alternate[slot])) begin
          fail($sformatf("aging_forward: setup step %0d of set %0d: provider %0d way %0d counter %0d useful %0d",
                         step, set, record.provider_table[slot], record.provider_way[slot], record.provider_counter[slot],
                         record.provider_useful[slot]));
          return;
        end
        if (step < 2) begin
          update_block(record, 4'b0001 << slot, 4'b1111, accepted, result);
          await_landing(result);
        end
      end
      writer = record;

      // aging on; set S's step comes one period after the step of S-1
      aging_allowed = 1'b1;
      last_aging_cycle = -1;
      write_register(AddressAgePeriod, 32'd8);
      write_register(AddressControl, 32'h7);
      for (int i = 0; i < 400 && !(last_aging_cycle == cycle && model.age_row == set); i++) begin
        tick(idle_inputs());
      end
      if (!(last_aging_cycle == cycle && model.age_row == set)) begin
        fail($sformatf("aging_forward: no aging step of set %0d", (set + Rows - 1) % Rows));
        return;
      end
      step_cycle = cycle + 8;
      update_cycle = aging_first ? step_cycle + 1 : step_cycle - 1;
      read_cycle = step_cycle + lead;
      last_landing = (aging_first ? update_cycle : step_cycle) + 6;
      expected_useful = aging_first ^ (inject == "aging_forward");
      while (cycle < step_cycle - 2) begin
        tick(idle_inputs());
      end

      // the update, the step, and the reads
      telling = 0;
      for (longint at = cycle + 1; at <= step_cycle + 10; at++) begin
        port_inputs inputs;
        bit read_thread;
        bit clean;
        inputs = new();
        if (at == update_cycle) begin
          inputs.update_valid = 1'b1;
          inputs.update_id = writer.id;
          inputs.update_pc = writer.pc;
          inputs.update_offsets = writer.offsets;
          inputs.update_executed = 4'b0001 << slot;
          inputs.update_outcome = 4'b0001 << slot;
        end
        clean = 1'b0;
        read_thread = ((at - read_cycle) % 2 == 0) ? thread : !thread;
        if (at > step_cycle && (read_thread != thread || at >= read_cycle)) begin
          bit [42:0] pc;
          if (at == read_cycle) begin
            pc = target_pc(thread, 0, slot, offsets[5 * slot +: 5], set, tag, column);
            clean = no_stray_hit(preview(thread, pc, 4'b0001 << slot, offsets), 4'b0001 << slot, 'b1);
          end else begin
            clean = clean_target(read_thread, 0, slot, set, tag, 4'b0001 << slot, offsets, '0, pc);
          end
          inputs.request_valid = 1'b1;
          inputs.request_thread = read_thread;
          inputs.request_pc = pc;
          inputs.request_mask = 4'b0001 << slot;
          inputs.request_offsets = offsets;
        end
        tick(inputs);
        if (at == update_cycle && !last_update_accepted) begin
          fail($sformatf("aging_forward: update of the writer not accepted in cycle %0d", at));
          return;
        end
        if (at == step_cycle && !(last_aging_cycle == step_cycle && model.age_row == (int'(set) + 1) % Rows)) begin
          fail($sformatf("aging_forward: no aging step of set %0d in cycle %0d", set, step_cycle));
          return;
        end
        if (inputs.request_valid) begin
          record = last_served;
          if (at == read_cycle) begin
            reader = record;
          end
          // both writes within the read's reach
          if (record != null && clean && at + (model.forwarding ? 2 : 0) >= last_landing) begin
            if (record.provider_table[slot] != 0 || record.provider_way[slot] != 1'b0 || record.provider_counter[slot] != 6
                || record.provider_useful[slot] != expected_useful || !record.direction[slot]) begin
              fail($sformatf("aging_forward: read in cycle %0d saw table %0d way %0d counter %0d useful %0d, expected table 0 way 0 counter 6 useful %0d",
                             at, record.provider_table[slot], record.provider_way[slot], record.provider_counter[slot],
                             record.provider_useful[slot], expected_useful));
            end
            telling++;
            directed_checks++;
          end
        end
      end
      write_register(AddressControl, 32'h3);
      aging_allowed = 1'b0;
      if (reader == null || reader.provider_table[slot] != 0 || reader.provider_way[slot] != 1'b0
          || !reader.alternate[slot] || !reader.direction[slot]) begin
        return;
      end

      // R's update keeps the useful bit that R saw, since its provider and
      // alternate agree
      update_block(reader, 4'b0001 << slot, 4'b1111, accepted, result);
      await_landing(result);
      begin
        bit [63:0] row;
        row = model.visible_row(1'b0, 0, 1'b0, set, cycle);
        if (row[16 * slot +: 16] != {tag, counter_step(reader.provider_counter[slot], 1'b1), reader.provider_useful[slot]}) begin
          fail($sformatf("aging_forward: entry after R's update is 0x%04x, expected tag 0x%03x counter %0d useful %0d",
                         row[16 * slot +: 16], tag, counter_step(reader.provider_counter[slot], 1'b1),
                         reader.provider_useful[slot]));
        end
      end

      // another tag allocates in way 0 only when R saw the useful bit clear
      targeted_block(!thread, slot, set, other_tag, quiet_column(set ^ model.index_fold[!thread][0], 4'b0001 << slot), '0,
                     other);
      if (other == null) begin
        return;
      end
      if (other.provider_table[slot] != NoProvider || other.direction[slot] || !other.candidate_valid[0][slot]
          || other.candidate_table[0][slot] != 0 || other.candidate_way[0][slot] != reader.provider_useful[slot]) begin
        fail($sformatf("aging_forward: read with another tag after R (useful %0d) has no candidate in way %0d",
                       reader.provider_useful[slot], reader.provider_useful[slot]));
        return;
      end
      update_block(other, 4'b0001 << slot, 4'b1111, accepted, result);
      await_landing(result);
      targeted_block(thread, slot, set, tag, quiet_column(set ^ model.index_fold[thread][0], 4'b0001 << slot), 'b1, record);
      if (record == null) begin
        return;
      end
      if (record.direction[slot] != reader.provider_useful[slot]) begin
        fail($sformatf("aging_forward: tag 0x%03x after the allocation of another tag predicts %0d, expected %0d",
                       tag, record == null ? 0 : record.direction[slot], reader.provider_useful[slot]));
      end
      directed_checks++;
      $display("aging_forward: %s first, R %0d cycles after the step saw useful %0d, %0d reads saw both writes",
               aging_first ? "aging" : "update", lead, reader.provider_useful[slot], telling);
      done = 1'b1;
    endtask

    task run_aging_forward();
      int leads [4] = '{3, 4, 5, 6};
      stir(1'b0, 6);
      stir(1'b1, 6);
      for (int order = 0; order < 2; order++) begin
        foreach (leads[i]) begin
          bit done;
          for (int attempt = 0; attempt < 4; attempt++) begin
            aging_forward_attempt(order == 1, leads[i], done);
            if (done) begin
              break;
            end
            start_again($sformatf("aging_forward order %0d lead %0d", order, leads[i]), attempt);
          end
          retire_outstanding();
        end
      end
      idle(12);
      read_all_registers();
    endtask

    // An aging step of set S lands at the end of the S1 of a read R whose
    // provider is table 1 in S, one edge after an update that wrote a set
    // useful bit into table 0 of the same partition. The entries that the
    // forwarding keeps for the write landing at the end of R's S1 must be the
    // step's, with the useful bit clear, not those of the update before it.
    // Every block runs at the zero history, where all tables read S with one
    // tag, and a block predicted taken is flushed with a zero to keep it there.
    //
    // R's update keeps the bit that R saw, because its provider and alternate
    // agree. A block of another tag then mispredicts from table 0 and
    // allocates over R's entry only when that bit is clear, and a last block
    // of R's tag shows it by falling back on a taken base counter.
    task aging_older_attempt(int attempt, output bit done);
      block_record record;
      block_record writer;
      block_record reader;
      bit thread;
      bit [6:0] set;
      int slot;
      bit [3:0] mask;
      bit [19:0] offsets;
      bit [11:0] first;
      bit [11:0] second;
      bit [4:0] columns [6];
      longint step_cycle;
      longint read_cycle;
      longint accepted;
      longint landing;
      update_result result;
      port_inputs inputs;
      bit expected_useful;

      done = 1'b0;
      for (int t = 0; t < 2; t++) begin
        if (model.history[t][VisibleBits-1:0] != 0) begin
          shift_zeros(t, VisibleBits);
        end
      end
      thread = random.chance(50);
      set = (model.age_row + 16 + 4 * attempt) % Rows;
      slot = random.below(4);
      mask = 4'b0001 << slot;
      offsets = random_offsets();
      first = random.next();
      second = first ^ 12'(random.range(1, 4095));
      if ((first ^ {offsets[5 * slot +: 5], 7'b0}) == 0 || (second ^ {offsets[5 * slot +: 5], 7'b0}) == 0) begin
        return;
      end

      // weakly not-taken base counters, one column per block
      begin
        bit [4:0] start;
        bit [63:0] row;
        start = random.below(32);
        row = model.visible_row(1'b1, slot, 1'b0, set, cycle + 8);
        for (int i = 0; i < 6; i++) begin
          columns[i] = start + 5'(5 * i);
          if (row[2 * columns[i] +: 2] != 2'b01) begin
            return;
          end
        end
      end

      // R's tag into table 0, then table 1, way 0
      present(thread, hashed_pc(set, first, columns[0]), mask, offsets, record);
      await_delivery(record);
      if (record.provider_table[slot] != NoProvider || record.direction[slot] || !record.candidate_valid[0][slot]
          || record.candidate_table[0][slot] != 0 || record.candidate_way[0][slot]) begin
        return;
      end
      update_block(record, mask, mask, accepted, result);
      await_landing(result);
      present(thread, hashed_pc(set, first, columns[1]), mask, offsets, record);
      await_delivery(record);
      train_and_flush(record, mask, 4'b0000, 2'(slot), 1'b0, landing);
      while (cycle < landing) begin
        tick(idle_inputs());
      end
      if (record.provider_table[slot] != 0 || record.provider_way[slot] || record.provider_counter[slot] != 4
          || record.alternate[slot] || !record.candidate_valid[0][slot] || record.candidate_table[0][slot] != 1
          || record.candidate_way[0][slot]) begin
        return;
      end

      // the other tag takes table 0, way 0
      present(thread, hashed_pc(set, second, columns[2]), mask, offsets, record);
      await_delivery(record);
      if (record.provider_table[slot] != NoProvider || record.direction[slot] || !record.candidate_valid[0][slot]
          || record.candidate_table[0][slot] != 0 || record.candidate_way[0][slot]) begin
        return;
      end
      update_block(record, mask, mask, accepted, result);
      await_landing(result);

      // The writer is taken against a not-taken base, so its update sets the
      // useful bit. It is flushed first, because an update accepted together
      // with a flush lands one edge later.
      present(!thread, hashed_pc(set, second, columns[3]), mask, offsets, writer);
      await_delivery(writer);
      flush_block(writer, 2'(slot), 1'b0, accepted);
      if (writer.provider_table[slot] != 0 || writer.provider_way[slot] || writer.provider_counter[slot] != 4
          || writer.provider_useful[slot] || writer.alternate[slot]) begin
        return;
      end

      // aging on, waiting for the step of S-1
      aging_allowed = 1'b1;
      last_aging_cycle = -1;
      write_register(AddressAgePeriod, 32'd8);
      write_register(AddressControl, 32'h7);
      for (int i = 0; i < 400 && !(last_aging_cycle == cycle && model.age_row == set); i++) begin
        tick(idle_inputs());
      end
      if (!(last_aging_cycle == cycle && model.age_row == set)) begin
        fail($sformatf("aging_older: no aging step of set %0d", (set + Rows - 1) % Rows));
        return;
      end
      step_cycle = cycle + 8;
      read_cycle = step_cycle + 5;
      while (cycle < step_cycle - 2) begin
        tick(idle_inputs());
      end

      // writer's update, one edge ahead of the step
      inputs = new();
      inputs.update_valid = 1'b1;
      inputs.update_id = writer.id;
      inputs.update_pc = writer.pc;
      inputs.update_offsets = writer.offsets;
      inputs.update_executed = mask;
      inputs.update_outcome = mask;
      tick(inputs);
      if (!last_update_accepted || last_update.landing != step_cycle + 5) begin
        fail($sformatf("aging_older: writer's update not accepted in cycle %0d", step_cycle - 1));
        return;
      end
      while (cycle < read_cycle - 1) begin
        tick(idle_inputs());
      end
      if (last_aging_cycle != step_cycle || model.age_row != (int'(set) + 1) % Rows) begin
        fail($sformatf("aging_older: no aging step of set %0d in cycle %0d", set, step_cycle));
        return;
      end

      // R, whose S1 ends with the step's write
      if (!request_allowed(read_cycle, thread)) begin
        fail($sformatf("aging_older: thread %0d may not present in cycle %0d", thread, read_cycle));
        return;
      end
      tick(request_inputs(thread, hashed_pc(set, first, columns[4]), mask, offsets));
      reader = last_served;
      if (reader == null) begin
        fail($sformatf("aging_older: read in cycle %0d not served", read_cycle));
        return;
      end
      expected_useful = inject == "aging_older";
      if (reader.provider_table[slot] != 1 || reader.provider_way[slot] || reader.provider_counter[slot] != 3
          || reader.provider_useful[slot] != expected_useful || reader.alternate[slot] || reader.direction[slot]) begin
        fail($sformatf("aging_older: read in cycle %0d saw table %0d way %0d counter %0d useful %0d, expected table 1 way 0 counter 3 useful %0d",
                       read_cycle, reader.provider_table[slot], reader.provider_way[slot], reader.provider_counter[slot],
                       reader.provider_useful[slot], expected_useful));
      end
      directed_checks++;

      // R's update writes back the bit that R saw
      await_delivery(reader);
      update_block(reader, mask, 4'b0000, accepted, result);
      write_register(AddressControl, 32'h3);
      aging_allowed = 1'b0;
      await_landing(result);

      // the other tag mispredicts from table 0 and allocates in table 1
      present(!thread, hashed_pc(set, second, columns[5]), mask, offsets, record);
      await_delivery(record);
      train_and_flush(record, mask, 4'b0000, 2'(slot), 1'b0, landing);
      while (cycle < landing) begin
        tick(idle_inputs());
      end
      if (record.provider_table[slot] != 0 || record.provider_counter[slot] != 5 || record.provider_useful[slot]
          || !record.candidate_valid[0][slot] || record.candidate_table[0][slot] != 1
          || record.candidate_way[0][slot] != reader.provider_useful[slot]) begin
        fail($sformatf("aging_older: other tag after R (useful %0d) saw counter %0d useful %0d and candidate table %0d way %0d, expected table 1 way %0d",
                       reader.provider_useful[slot], record.provider_counter[slot], record.provider_useful[slot],
                       record.candidate_table[0][slot], record.candidate_way[0][slot], reader.provider_useful[slot]));
      end

      // R's tag once more, from the base column that its first block trained
      present(thread, hashed_pc(set, first, columns[0]), mask, offsets, record);
      await_delivery(record);
      if (record.provider_table[slot] != NoProvider || !record.direction[slot]) begin
        fail($sformatf("aging_older: R's tag after the allocation has provider %0d direction %0d, expected the taken base counter",
                       record.provider_table[slot], record.direction[slot]));
      end
      flush_block(record, 2'(slot), 1'b0, accepted);
      directed_checks++;
      $display("aging_older: set %0d slot %0d, update in cycle %0d, aging step in cycle %0d, read in cycle %0d saw useful %0d",
               set, slot, step_cycle - 1, step_cycle, read_cycle, reader.provider_useful[slot]);
      done = 1'b1;
    endtask

    task run_aging_older();
      while (cycle < model.first_cycle + WalkCycles) begin
        tick(idle_inputs());
      end
      for (int attempt = 0; attempt < 4; attempt++) begin
        bit done;
        aging_older_attempt(attempt, done);
        if (aging_allowed) begin
          write_register(AddressControl, 32'h3);
          aging_allowed = 1'b0;
        end
        retire_outstanding();
        if (done) begin
          break;
        end
        if (attempt == 3) begin
          fail("aging_older: no clean setup in four attempts");
        end
      end
      idle(12);
      read_all_registers();
    endtask

    // R19: both ways of table 0 hold one tag for one slot. Two blocks of the
    // branch miss before either updates: the first with way 0 as candidate,
    // the second, once another tag has made way 0 useful, with way 1. Their
    // allocations leave counters 3 and 4 (variant 0) or 4 and 3 (variant 1)
    // in ways 0 and 1, and way 0 must give the direction, the counter and
    // the provider way that the next update trains.
    task duplicates_attempt(int variant, output bit done);
      block_record first;
      block_record second;
      block_record record;
      bit thread;
      bit [6:0] set;
      int slot;
      bit [11:0] tag;
      bit [11:0] other_tag;
      bit [4:0] column;
      bit trained;
      bit first_taken;
      bit [2:0] counter;
      bit expected_way;
      longint accepted;
      update_result result;

      done = 1'b0;
      thread = random.chance(50);
      set = random.next();
      slot = random.below(4);
      tag = random.next();
      other_tag = tag ^ 12'h9c3;
      first_taken = variant == 0;
      expected_way = inject == "duplicates";
      if (tag == 0 || !entry_free(set, slot, tag, other_tag)) begin
        return;
      end

      // the first block, candidate way 0; a taken base counter when it is
      // to allocate counter 3
      column = quiet_column(set ^ model.index_fold[thread][0], 4'b0001 << slot);
      if (first_taken) begin
        column = random.below(32);
        train_base(!thread, set ^ model.index_fold[thread][0], column, slot, trained);
        if (!trained) begin
          return;
        end
      end
      targeted_block(thread, slot, set, tag, column, '0, first);
      if (first == null || first.provider_table[slot] != NoProvider || first.direction[slot] != first_taken
          || !first.candidate_valid[0][slot] || first.candidate_table[0][slot] != 0 || first.candidate_way[0][slot] != 1'b0) begin
        return;
      end

      // another tag made useful in way 0
      for (int step = 0; step < 2; step++) begin
        targeted_block(!thread, slot, set, other_tag, quiet_column(set ^ model.index_fold[!thread][0], 4'b0001 << slot),
                       (step == 0) ? '0 : 'b1, record);
        if (record == null || (step == 1 && (record.provider_table[slot] != 0 || record.provider_way[slot] != 1'b0
                                             || record.alternate[slot]))) begin
          return;
        end
        update_block(record, 4'b0001 << slot, 4'b1111, accepted, result);
        await_landing(result);
      end

      // the second block of the branch, candidate way 1
      column = quiet_column(set ^ model.index_fold[thread][0], 4'b0001 << slot);
      if (!first_taken) begin
        column = random.below(32);
        train_base(!thread, set ^ model.index_fold[thread][0], column, slot, trained);
        if (!trained) begin
          return;
        end
      end
      targeted_block(thread, slot, set, tag, column, '0, second);
      if (second == null || second.provider_table[slot] != NoProvider || second.direction[slot] == first_taken
          || !second.candidate_valid[0][slot] || second.candidate_table[0][slot] != 0 || second.candidate_way[0][slot] != 1'b1) begin
        return;
      end

      // both mispredicted, both allocate
      update_block(first, 4'b0001 << slot, first_taken ? 4'b0000 : 4'b1111, accepted, result);
      update_block(second, 4'b0001 << slot, first_taken ? 4'b1111 : 4'b0000, accepted, result);
      await_landing(result);
      for (int w = 0; w < 2; w++) begin
        bit [63:0] row;
        row = model.visible_row(1'b0, 0, w, set, cycle);
        if (row[16 * slot +: 16] != {tag, (w == 0) == first_taken ? 3'd3 : 3'd4, 1'b0}) begin
          fail($sformatf("duplicates: way %0d of set %0d slot %0d holds 0x%04x in the model", w, set, slot, row[16 * slot +: 16]));
          return;
        end
      end
      directed_checks++;
      done = 1'b1;

      // way 0 provides; its update trains way 0, which turns the direction
      counter = first_taken ? 3'd3 : 3'd4;
      for (int probe = 0; probe < 2; probe++) begin
        bit probe_thread;
        probe_thread = (probe == 0) ? !thread : thread;
        // The first probe's update allocates in table 1, which the second
        // can alias when the threads' histories agree there.
        for (int tries = 0; tries < 4; tries++) begin
          targeted_block(probe_thread, slot, set, tag, quiet_column(set ^ model.index_fold[probe_thread][0], 4'b0001 << slot),
                         'b1, record);
          if (record != null) begin
            break;
          end
          stir(probe_thread, 2);
        end
        if (record == null) begin
          fail($sformatf("duplicates: no clean probe %0d of set %0d", probe, set));
          return;
        end
        if (record.provider_table[slot] != 0 || record.provider_way[slot] != expected_way
            || record.provider_counter[slot] != counter || record.direction[slot] != (counter >= 4)) begin
          fail($sformatf("duplicates: probe %0d saw table %0d way %0d counter %0d dir %0d, expected table 0 way %0d counter %0d",
                         probe, record == null ? -1 : record.provider_table[slot], record == null ? 0 : record.provider_way[slot],
                         record == null ? 0 : record.provider_counter[slot], record == null ? 0 : record.direction[slot],
                         expected_way, counter));
        end
        directed_checks++;
        if (probe == 0) begin
          update_block(record, 4'b0001 << slot, (counter >= 4) ? 4'b0000 : 4'b1111, accepted, result);
          await_landing(result);
          counter = (counter >= 4) ? 3'd3 : 3'd4;
        end
      end
      $display("duplicates: set %0d slot %0d, counters %0d and %0d in ways 0 and 1", set, slot, first_taken ? 3 : 4,
               first_taken ? 4 : 3);
    endtask

    task run_duplicates();
      stir(1'b0, 6);
      stir(1'b1, 6);
      for (int variant = 0; variant < 2; variant++) begin
        bit done;
        for (int attempt = 0; attempt < 4; attempt++) begin
          duplicates_attempt(variant, done);
          if (done) begin
            break;
          end
          start_again($sformatf("duplicates variant %0d", variant), attempt);
        end
        retire_outstanding();
      end
      idle(12);
      read_all_registers();
    endtask

    task main();
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("inject=%s", inject)) begin
        inject = "";
      end
      if (!$value$plusargs("enables=%d", enable_phases)) begin
        enable_phases = 0;
      end
      trace = $test$plusargs("trace");
      cycle_limit = 40000;

      tests.delete();
      begin
        int start;
        start = 0;
        for (int i = 0; i <= test_name.len(); i++) begin
          if (i == test_name.len() || test_name[i] == ",") begin
            tests.push_back(test_name.substr(start, i - 1));
            start = i + 1;
          end
        end
      end
      random = new(seed * 1000 + tests[0].len());
      model = new();
      start_watchdog();
      model_self_test();
      started = 1'b1;
      power_on_reset();
      $display("test %s, seed %0d, clk %0.3f ns, cfg_clk %0.1f ns", test_name, seed, clk_period, cfg_period);

      read_register(AddressRevision, revision_register);
      if (revision_register[31:12] != 0 || (revision_register[7:0] != 1 && revision_register[7:0] != 2)
          || revision_register[11:8] < 3 || revision_register[11:8] > 5) begin
        fail($sformatf("REVISION reads 0x%08x", revision_register));
        finish_run();
      end
      model.configure(revision_register);
      $display("revision %0d, %0d tables per partition, writes seen up to %0d edges after the request",
               model.revision, model.tables_per_partition, model.forwarding ? 2 : 0);

      // A run may chain tests, each after a core reset and its walk, to stay
      // within the sign-off's limit on the number of runs. Each test's count
      // of core resets takes in the one that it starts from.
      foreach (tests[i]) begin
        if (i > 0) begin
          core_reset(1, 0.37);
          while (cycle < model.first_cycle + WalkCycles) begin
            tick(idle_inputs());
          end
        end
        run_test(tests[i]);
        report_core_resets(tests[i]);
      end
      idle(8);
      finish_run();
    endtask

    task run_test(string name);
      case (name)
        "workload": run_workload();
        "random": run_random();
        "core_reset": run_core_reset();
        "cfg_reset": run_cfg_reset();
        "registers": run_registers();
        "drops": run_drops();
        "directed": run_directed();
        "aging": run_aging();
        "tables": run_tables();
        "aging_flush": run_aging_flush();
        "ids": run_ids();
        "reset_phase": run_reset_phase();
        "aging_forward": run_aging_forward();
        "aging_older": run_aging_older();
        "duplicates": run_duplicates();
        "watchdog": begin
          cycle_limit = 2000;
          forever begin
            @(posedge clk);
          end
        end
        default: fail($sformatf("no test named %s", name));
      endcase
    endtask

  endclass

  testbench bench;

  // clocks: clk from +period_ns, cfg_clk at 10 ns with an odd phase against it
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.176;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cfg_period = 10.0;
    #3.373;
    forever begin
      #(cfg_period / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // -------------------------------------------------------------------------

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    upd_valid = 1'b0;
    fl_valid = 1'b0;
    req_thread = 1'b0;
    req_pc = '0;
    req_slot_valid = '0;
    req_slot_offset = '0;
    upd_id = '0;
    upd_pc = '0;
    upd_slot_offset = '0;
    upd_slot_valid = '0;
    upd_taken = '0;
    fl_id = '0;
    fl_slot = '0;
    fl_taken = 1'b0;
    errors = 0;
    cycle = 0;
    started = 1'b0;
    release_pending = 1'b0;
    contract_waived = 1'b0;
    presented_cycle = -100;
    presented_thread = 1'b0;
    thread_flush_cycle[0] = -100;
    thread_flush_cycle[1] = -100;
    traffic_attached = 1'b0;
    background_reads = 0;
    revision_known = 1'b0;
    aging_allowed = 1'b0;
    last_aging_cycle = -1;
    cfg_reset_seen = 1'b0;
    cfg_reset_pulses = 0;
    first_served_cycle = -1;
    held_id = -1;
    foreach (provider_cases[j, w, s, d]) begin
      provider_cases[j][w][s][d] = 0;
    end
    reset_assert_cycle = 0;
    update_offered_in_walk = 1'b0;
    aging_steps = 0;
    prediction_checks = 0;
    ready_checks = 0;
    register_checks = 0;
    contract_checks = 0;
    directed_checks = 0;
    for (int p = 0; p < 4; p++) begin
      reset_phase_seen[p] = 0;
      ack_reset_quarters[p] = 0;
    end
    cfg_rise_time = 0.0;
    cfg_fall_time = 0.0;
    cfg_edges_released = 0;
    ack_release_checks = 0;
    earliest_ack_edge = 0;
    rst_n_fall_time = 0.0;
    rst_n_fall_cycle = 0;
    core_reset_at_cfg_edge = 1'b1;
    reset_deferred = 1'b0;
    clk_rise_time = 0.0;
    tick_time = 0.0;
    short_reset = 1'b0;
    core_reset_low = 1'b1;
    core_reset_fall_time = 0.0;
    core_resets = 0;
    shortest_core_reset = 0.0;
    release_cycle_planned = -1;
    release_late = 1'b0;

    bench = new();
    bench.main();
  end

  // the register port reset as the cfg_clk flops see it
  always @(posedge cfg_clk) begin
    cfg_reset_seen <= (cfg_rst_n !== 1'b1);
  end

  // cfg_clk edges out of both resets; a pulse between two edges counts too
  always @(posedge cfg_clk) begin
    if (cfg_rst_n_pin !== 1'b1 || rst_n_pin !== 1'b1) begin
      cfg_edges_released = 0;
    end else if (cfg_edges_released < 1000) begin
      cfg_edges_released++;
    end
  end

  always @(negedge cfg_rst_n_pin or negedge rst_n_pin) begin
    cfg_edges_released = 0;
  end

  // the core reset as the acknowledge register sees it
  always @(posedge cfg_clk) begin
    cfg_rise_time = $realtime;
    core_reset_at_cfg_edge = rst_n === 1'b0 && $realtime - rst_n_fall_time >= CfgSetup;
  end

  always @(negedge cfg_clk) begin
    cfg_fall_time = $realtime;
  end

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  always @(rst_n_pin) begin
    if (bench != null) begin
      bench.watch_core_reset();
    end
  end

  always @(cfg_ack) begin
    if (started && bench != null) begin
      bench.check_ack_edge();
      // a netlist's acknowledge register starts at any value
      if (cfg_ack === 1'b1 && $realtime > 0.0) begin
        bench.check_ack_rise();
        bench.check_ack_release();
      end
    end
  end

  // register port requester, one step per cfg_clk cycle
  initial begin
    port_state = PortIdle;
    job_posted = 1'b0;
    job_busy = 1'b0;
    forever begin
      @(negedge cfg_clk);
      if (bench != null) begin
        bench.port_step();
        -> drive_pins;
      end
    end
  end

endmodule
