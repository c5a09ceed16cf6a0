--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -229,6 +229,18 @@
   int ack_release_checks;
   int earliest_ack_edge;
 
+  // With port_rising set, the requester steps RequesterDelay after the
+  // rising cfg_clk edge instead of at the falling one. Its cfg_req can then
+  // be low for less than a clk period across a port reset.
+  localparam real RequesterDelay = 0.248;
+  bit port_rising;
+
+  // a port reset between two clk edges: the request's low time keeps
+  // LowMargin from either edge, and the access cut short has had
+  // AccessEdges rising clk edges to be performed
+  localparam real LowMargin = 0.04;
+  localparam int AccessEdges = 4;
+
   // A CTRL write reaches the core through the request synchroniser, so the
   // bench knows the edge that first samples the request and bounds the
   // cycle in which the write is performed from it.
@@ -238,6 +250,20 @@
   bit hold_updates_at_control;
   bit exact_sync;
 
+  // After a register port reset the core also waits for the release to
+  // cross into clk, so the sampling edge is the later of the request's edge
+  // and port_release_edge, the first rising clk edge strictly after the
+  // cfg_clk edge at which the port reset's synchroniser releases. The edge
+  // is predicted as soon as cfg_rst_n rises, and checked when it comes. A
+  // core reset restarts both clk synchronisers together, so it needs no
+  // edge of its own.
+  bit [1:0] port_release_stages;
+  bit port_stage_seen;
+  real port_stage_time;
+  real port_release_time;
+  longint port_release_edge;
+  bit port_release_passed;
+
   // core reset against cfg_clk: cfg_ack may change up to AckDelay after a
   // rising edge, and a fall of rst_n within CfgSetup before an edge may be
   // taken one edge later
@@ -572,8 +598,13 @@
           inputs.request_valid = 1'b0;
         end
         // An update whose decision cycle may or may not follow the write is
-        // held back, so that the traffic's later predictions are known.
-        if (hold_updates_at_control && control_write_open()) begin
+        // held back, so that the traffic's later predictions are known. When
+        // a port reset's release moves the sampling edge past the request's
+        // edge, updates are also held in the three cycles up to that edge,
+        // whose decisions (three cycles on, four beside a flush) fall in the
+        // write's window.
+        if (hold_updates_at_control && (control_write_open() || (control_window_sent
+            && cycle >= control_request_edge - 2 && cycle <= control_request_edge))) begin
           inputs.update_valid = 1'b0;
         end
       end
@@ -811,6 +842,33 @@
       end
     endfunction
 
+    // at every rising clk edge, before the request is watched
+    function void watch_port_release();
+      real release_time;
+      longint predicted;
+      // no access is raised before the first cfg_clk edge
+      if (port_release_passed || cfg_rst_n_pin !== 1'b1 || !port_stage_seen) begin
+        return;
+      end
+      if (port_release_stages == 2'b11) begin
+        release_time = port_release_time;
+      end else begin
+        release_time = port_stage_time + cfg_period * (port_release_stages[0] ? 1.0 : 2.0);
+      end
+
+      // Half a picosecond settles an edge that coincides with the release
+      // towards the edge after it.
+      predicted = cycle + longint'($floor((release_time - $realtime + 0.0005) / clk_period)) + 1;
+      if (port_release_stages == 2'b11 && $realtime > release_time) begin
+        port_release_passed = 1'b1;
+        if (port_release_edge >= 0 && port_release_edge != cycle) begin
+          fail($sformatf("bench: port reset release predicted at clk edge %0d, reached clk at edge %0d",
+                         port_release_edge, cycle));
+        end
+      end
+      port_release_edge = predicted;
+    endfunction
+
     function bit control_write_open();
       return job_busy && job_write && {job_address[7:2], 2'b00} == AddressControl && !control_window_sent;
     endfunction
@@ -828,7 +886,10 @@
     // The synchroniser may take the request one edge late, so the write is
     // performed two or three cycles after the sampling edge.
     function void send_control_window();
-      if (control_write_open() && control_request_seen) begin
+      if (control_write_open() && control_request_seen && cfg_rst_n_pin === 1'b1) begin
+        if (port_release_edge > control_request_edge) begin
+          control_request_edge = port_release_edge;
+        end
         model.control_write(job_data, control_request_edge + 2, control_request_edge + (exact_sync ? 2 : 3));
         control_window_sent = 1'b1;
       end
@@ -1017,7 +1078,8 @@
       job_checked = 1'b1;
     endfunction
 
-    // one cfg_clk cycle of the requester, at the falling edge
+    // one cfg_clk cycle of the requester, at the falling edge or
+    // RequesterDelay past the rising one
     function void port_step();
       if (started && $isunknown(cfg_ack)) begin
         fail("cfg_ack unknown");
@@ -1685,6 +1747,142 @@
       end
     endtask
 
+    // register port reset pulses shorter than a clk period, each cutting
+    // one access short right before the requester raises the next
+    task run_cfg_reset_short();
+      bit [31:0] value;
+      while (job_busy) begin
+        tick(idle_inputs());
+      end
+      port_rising = 1'b1;
+
+      // writes: the third must land even though the second was performed
+      write_register(AddressAgePeriod, 32'h1000);
+      short_reset_round(0, 1'b1, AddressAgePeriod, 32'h2000, AddressAgePeriod, 32'h3000, 0.275, 0.061, 0.0, 2);
+      read_register(AddressAgePeriod, value);
+      write_register(AddressAgePeriod, 32'h1100);
+      short_reset_round(1, 1'b1, AddressAgePeriod, 32'h2100, AddressAgePeriod, 32'h3100, 1.5, 0.12, 1.1, 3);
+      read_register(AddressAgePeriod, value);
+
+      // reads: the holding register keeps the data of the read cut short
+      write_register(AddressAgePeriod, 32'h5a02);
+      short_reset_round(2, 1'b0, AddressControl, 32'h0, AddressAgePeriod, 32'h0, 0.275, 0.061, 0.0, 2);
+      short_reset_round(3, 1'b0, AddressAgePeriod, 32'h0, AddressControl, 32'h0, 1.5, 0.12, 1.1, 1);
+
+      while (job_busy) begin
+        tick(idle_inputs());
+      end
+      port_rising = 1'b0;
+      read_all_registers();
+    endtask
+
+    // The first rising cfg_clk edge E from `earliest` on at which cfg_req,
+    // low from `ahead` ns before E to `past` ns after it, stays LowMargin
+    // clear of the rising clk edges on either side.
+    function real quiet_cfg_edge(real earliest, real ahead, real past);
+      real edge_time;
+      real since;
+      edge_time = cfg_rise_time;
+      while (edge_time < earliest) begin
+        edge_time += cfg_period;
+      end
+      for (int i = 0; i < 400; i++) begin
+        since = edge_time - ahead - clk_rise_time;
+        since -= $floor(since / clk_period) * clk_period;
+        if (since >= LowMargin && since + ahead + past <= clk_period - LowMargin) begin
+          return edge_time;
+        end
+        edge_time += cfg_period;
+      end
+      return -1.0;
+    endfunction
+
+    // An access raised `lead_edges` cfg_clk periods ahead of edge E is cut
+    // short by a port reset `width` ns wide that ends `lead` ns before E. The
+    // requester drops cfg_req `delay` ns into the pulse and raises the next
+    // access RequesterDelay after E, so no clk edge sees cfg_req low.
+    task short_reset_round(int round, bit write, bit [7:0] cut_address, bit [31:0] cut_data,
+                           bit [7:0] address, bit [31:0] data, real width, real lead, real delay, int lead_edges);
+      real edge_time;
+      real fall_time;
+      while (job_busy) begin
+        tick(idle_inputs());
+      end
+      edge_time = quiet_cfg_edge($realtime + lead_edges * cfg_period + 2.0, lead + width - delay, RequesterDelay);
+      if (edge_time < 0.0) begin
+        fail($sformatf("cfg_reset_short: no cfg_clk edge leaves %0.3f ns of cfg_req low between two clk edges",
+                       lead + width - delay + RequesterDelay));
+        return;
+      end
+      fall_time = edge_time - lead - width;
+      // +inject=short_premise: round 0's pulse starts a clk period early, so
+      // a clk edge sees cfg_req low
+      if (inject == "short_premise" && round == 0) begin
+        fall_time -= clk_period;
+      end
+
+      cfg_reset_pulses = 0;
+      fork
+        begin
+          real low_time;
+          real edge_before;
+          real raise_time;
+          #(edge_time - lead_edges * cfg_period - 1.0 - $realtime);
+          post_access(write, cut_address, cut_data);
+
+          // premise: the access waits for cfg_ack and has been performed
+          #(fall_time - $realtime);
+          if (port_state != PortWaitAck || cfg_ack !== 1'b0) begin
+            fail($sformatf("cfg_reset_short: round %0d, the access to register 0x%02x was not waiting for cfg_ack when the pulse began",
+                           round, cut_address));
+          end else if ($realtime - job_first_time < AccessEdges * clk_period) begin
+            fail($sformatf("cfg_reset_short: round %0d, the pulse began %0.3f ns after cfg_req rose, before %0d clk edges",
+                           round, $realtime - job_first_time, AccessEdges));
+          end
+          // The write cut short has been performed, so the model takes it
+          // although no acknowledge will come.
+          if (write) begin
+            model.write_register(cut_address, cut_data);
+          end
+
+          // the pulse, and the requester reset with the port
+          if (delay > 0.0) begin
+            cfg_rst_n = 1'b0;
+            -> drive_pins;
+            #(delay);
+          end
+          assert_cfg_reset();
+          low_time = $realtime;
+          edge_before = clk_rise_time;
+          #(edge_time - lead - $realtime);
+          cfg_rst_n = 1'b1;
+          -> drive_pins;
+          post_access(write, address, data);
+
+          // premise: no rising clk edge while cfg_req was low
+          @(posedge cfg_req_pin);
+          raise_time = $realtime;
+          if (clk_rise_time > low_time) begin
+            fail($sformatf("cfg_reset_short: round %0d, the clk edge at %0.3f ns saw cfg_req low (%0.3f ns to %0.3f ns)",
+                           round, clk_rise_time, low_time, raise_time));
+          end
+          @(posedge clk);
+          $display("cfg_reset_short round %0d: %0s, pulse %0.3f ns, cfg_req low %0.3f ns, %0.3f ns after a clk edge and %0.3f ns before the next",
+                   round, write ? "write" : "read", edge_time - lead - fall_time, raise_time - low_time,
+                   low_time - edge_before, $realtime - raise_time);
+          cfg_reset_pulses++;
+        end
+      join_none
+
+      while (cfg_reset_pulses == 0 || job_busy) begin
+        tick(idle_inputs());
+      end
+      if (job_aborted || !job_checked) begin
+        fail($sformatf("register access after a port reset in round %0d did not complete", round));
+      end
+      directed_checks++;
+    endtask
+
     // every register, and a core reset during each phase of a handshake
     task run_registers();
       bit [31:0] value;
@@ -4092,7 +4290,8 @@
     // allocation disable (CTRL bit 3)
 
     // the cycle whose ending edge first samples a request that the
-    // requester raises at its next falling cfg_clk edge
+    // requester raises at its next falling cfg_clk edge, or the port reset
+    // release's edge where that comes later
     function longint next_request_edge();
       real raise;
       real edge_time;
@@ -4107,6 +4306,9 @@
         edge_time += clk_period;
         edge_cycle++;
       end
+      if (port_release_edge > edge_cycle) begin
+        edge_cycle = port_release_edge;
+      end
       return edge_cycle;
     endfunction
 
@@ -4625,6 +4827,7 @@
         "random": run_random();
         "core_reset": run_core_reset();
         "cfg_reset": run_cfg_reset();
+        "cfg_reset_short": run_cfg_reset_short();
         "registers": run_registers();
         "drops": run_drops();
         "directed": run_directed();
@@ -4739,6 +4942,12 @@
     control_request_edge = -1;
     control_window_sent = 1'b0;
     hold_updates_at_control = 1'b0;
+    port_release_stages = 2'b00;
+    port_stage_seen = 1'b0;
+    port_stage_time = 0.0;
+    port_release_time = 0.0;
+    port_release_edge = -1;
+    port_release_passed = 1'b0;
     cfg_edges_released = 0;
     ack_release_checks = 0;
     earliest_ack_edge = 0;
@@ -4755,6 +4964,7 @@
     shortest_core_reset = 0.0;
     release_cycle_planned = -1;
     release_late = 1'b0;
+    port_rising = 1'b0;
 
     bench = new();
     bench.main();
@@ -4778,6 +4988,25 @@
     cfg_edges_released = 0;
   end
 
+  // port reset synchroniser on cfg_clk
+  always @(negedge cfg_rst_n_pin) begin
+    port_release_stages = 2'b00;
+    port_release_passed = 1'b0;
+  end
+
+  always @(posedge cfg_clk) begin
+    port_stage_seen = 1'b1;
+    port_stage_time = $realtime;
+    if (cfg_rst_n_pin !== 1'b1) begin
+      port_release_stages = 2'b00;
+    end else begin
+      if (port_release_stages == 2'b01) begin
+        port_release_time = $realtime;
+      end
+      port_release_stages = {port_release_stages[0], 1'b1};
+    end
+  end
+
   // the core reset as the acknowledge register sees it
   always @(posedge cfg_clk) begin
     cfg_rise_time = $realtime;
@@ -4791,6 +5020,7 @@
   always @(posedge clk) begin
     clk_rise_time = $realtime;
     if (bench != null) begin
+      bench.watch_port_release();
       bench.watch_control_request();
     end
   end
@@ -4819,7 +5049,18 @@
     job_busy = 1'b0;
     forever begin
       @(negedge cfg_clk);
-      if (bench != null) begin
+      if (bench != null && !port_rising) begin
+        bench.port_step();
+        -> drive_pins;
+      end
+    end
+  end
+
+  initial begin
+    forever begin
+      @(posedge cfg_clk);
+      #(RequesterDelay);
+      if (bench != null && port_rising) begin
         bench.port_step();
         -> drive_pins;
       end
