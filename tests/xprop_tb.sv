// Four-state start of bpu_top through reset, the clearing walk and some traffic
`timescale 1ns/1ps

module xprop_tb;

  localparam real CorePeriodNs = 1.176;
  localparam real PortPeriodNs = 10.0;
  localparam int ResetCycles = 6;
  localparam int WalkCycles = 128;
  localparam int TrafficCycles = 200;
  localparam int MaxInFlight = 24;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        req_valid = 1'b0;
  logic        req_thread = 1'b0;
  logic [47:5] req_pc = '0;
  logic [3:0]  req_slot_valid = '0;
  logic [19:0] req_slot_offset = '0;
  logic        pred_valid;
  logic [5:0]  pred_id;
  logic [3:0]  pred_dir;
  logic        pred_taken;
  logic [1:0]  pred_slot;
  logic        upd_valid = 1'b0;
  logic        upd_ready;
  logic [5:0]  upd_id = '0;
  logic [47:5] upd_pc = '0;
  logic [19:0] upd_slot_offset = '0;
  logic [3:0]  upd_slot_valid = '0;
  logic [3:0]  upd_taken = '0;
  logic        fl_valid = 1'b0;
  logic        fl_ready;
  logic [5:0]  fl_id = '0;
  logic [1:0]  fl_slot = '0;
  logic        fl_taken = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [9:0]  scan_out;

  bpu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_thread      (req_thread),
    .req_pc          (req_pc),
    .req_slot_valid  (req_slot_valid),
    .req_slot_offset (req_slot_offset),
    .pred_valid      (pred_valid),
    .pred_id         (pred_id),
    .pred_dir        (pred_dir),
    .pred_taken      (pred_taken),
    .pred_slot       (pred_slot),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_id          (upd_id),
    .upd_pc          (upd_pc),
    .upd_slot_offset (upd_slot_offset),
    .upd_slot_valid  (upd_slot_valid),
    .upd_taken       (upd_taken),
    .fl_valid        (fl_valid),
    .fl_ready        (fl_ready),
    .fl_id           (fl_id),
    .fl_slot         (fl_slot),
    .fl_taken        (fl_taken),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (1'b0),
    .scan_in         (10'b0),
    .scan_out        (scan_out)
  );

  // What the top sees of each partition, and the end slot that it returns.
  // The top's choice reads a match with if statements, which in four states
  // take an unknown hit as a miss, so the partition ports are checked too.
  localparam int Partitions = 4;
  logic [3:0]  match_hit [Partitions];
  logic [3:0]  match_dir [Partitions];
  logic [3:0]  prov_hit [Partitions];
  logic [3:0]  prov_way [Partitions];
  logic [11:0] prov_table [Partitions];
  logic [11:0] prov_ctr [Partitions];
  logic [3:0]  prov_u [Partitions];
  logic [3:0]  alt_hit [Partitions];
  logic [3:0]  alt_dir [Partitions];
  logic [4:0]  s2_end [Partitions];

  assign {match_hit[0], match_dir[0], s2_end[0]} = {dut.u_part0.match_hit, dut.u_part0.match_dir, dut.u_part0.s2_end};
  assign {match_hit[1], match_dir[1], s2_end[1]} = {dut.u_part1.match_hit, dut.u_part1.match_dir, dut.u_part1.s2_end};
  assign {match_hit[2], match_dir[2], s2_end[2]} = {dut.u_part2.match_hit, dut.u_part2.match_dir, dut.u_part2.s2_end};
  assign {match_hit[3], match_dir[3], s2_end[3]} = {dut.u_part3.match_hit, dut.u_part3.match_dir, dut.u_part3.s2_end};
  assign {prov_hit[0], prov_way[0], prov_table[0], prov_ctr[0], prov_u[0]} =
    {dut.u_part0.prov_hit, dut.u_part0.prov_way, dut.u_part0.prov_table, dut.u_part0.prov_ctr, dut.u_part0.prov_u};
  assign {prov_hit[1], prov_way[1], prov_table[1], prov_ctr[1], prov_u[1]} =
    {dut.u_part1.prov_hit, dut.u_part1.prov_way, dut.u_part1.prov_table, dut.u_part1.prov_ctr, dut.u_part1.prov_u};
  assign {prov_hit[2], prov_way[2], prov_table[2], prov_ctr[2], prov_u[2]} =
    {dut.u_part2.prov_hit, dut.u_part2.prov_way, dut.u_part2.prov_table, dut.u_part2.prov_ctr, dut.u_part2.prov_u};
  assign {prov_hit[3], prov_way[3], prov_table[3], prov_ctr[3], prov_u[3]} =
    {dut.u_part3.prov_hit, dut.u_part3.prov_way, dut.u_part3.prov_table, dut.u_part3.prov_ctr, dut.u_part3.prov_u};
  assign {alt_hit[0], alt_dir[0]} = {dut.u_part0.alt_hit, dut.u_part0.alt_dir};
  assign {alt_hit[1], alt_dir[1]} = {dut.u_part1.alt_hit, dut.u_part1.alt_dir};
  assign {alt_hit[2], alt_dir[2]} = {dut.u_part2.alt_hit, dut.u_part2.alt_dir};
  assign {alt_hit[3], alt_dir[3]} = {dut.u_part3.alt_hit, dut.u_part3.alt_dir};

  // Both resets fall from unknown just after time 0, so that the reset
  // synchronisers' asynchronous clears act at once, as they do at power-up.
  // An initial value of 0 gives no edge, and the clears would wait for the
  // first clock edge.
  initial begin
    #0.01;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  always #(CorePeriodNs / 2) clk = ~clk;
  always #(PortPeriodNs / 2) cfg_clk = ~cfg_clk;

  // Cycle n ends with rising edge n. Inputs change and outputs are sampled at
  // the falling edge inside the cycle.
  int cycle = 1;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  task automatic fail(input string text);
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // requests by cycle, delivered blocks by ID, and the blocks that each
  // thread still owes an update
  typedef struct {
    logic [47:5] pc;
    logic [19:0] offsets;
    logic [3:0]  mask;
    int          cycle;
  } block_info;

  block_info presented [int];
  block_info delivered [logic [5:0]];
  logic [5:0] unretired [2][$];
  int last_flush_cycle [2] = '{-100, -100};
  int first_cycle = 1 << 30;
  int predictions = 0;
  int walk_predictions = 0;
  int updates = 0;
  int flushes = 0;

  // cfg_clk side: cfg_ack must be known from the first cfg_clk edge on
  int port_edges = 0;
  always @(posedge cfg_clk) begin
    port_edges <= port_edges + 1;
    if (port_edges > 0 && $isunknown(cfg_ack)) begin
      fail("cfg_ack unknown");
    end
  end

  // four-phase read, given up after a bounded wait for each phase
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    cfg_addr = address;
    cfg_write = 1'b0;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 20);
    data = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      fail("no cfg_ack for a read");
    end else if ($isunknown(data)) begin
      fail($sformatf("cfg_rdata %h unknown under cfg_ack", data));
    end
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 20);
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack still high after the request fell");
    end
  endtask

  // Outputs of the current cycle
  task automatic check_outputs();
    logic [5:0] id;
    if ($isunknown({pred_valid, upd_ready, fl_ready})) begin
      fail($sformatf("control outputs unknown: pred_valid %b upd_ready %b fl_ready %b", pred_valid, upd_ready,
                     fl_ready));
      return;
    end
    if (cycle < first_cycle + WalkCycles && (upd_ready || fl_ready)) begin
      fail("upd_ready or fl_ready high before the walk has ended");
    end
    if (cycle == first_cycle + WalkCycles && !(upd_ready && fl_ready)) begin
      fail("upd_ready and fl_ready not high in cycle F+128");
    end
    if (cycle < first_cycle + 3 && pred_valid) begin
      fail("prediction before cycle F+3");
    end
    if (cycle == first_cycle + 3 && !pred_valid) begin
      fail("no prediction for the request of cycle F");
    end
    if (cycle >= first_cycle) begin
      check_partitions();
    end
    if (!pred_valid) begin
      return;
    end
    if ($isunknown({pred_id, pred_dir, pred_taken, pred_slot})) begin
      fail($sformatf("prediction unknown: id %b dir %b taken %b slot %b", pred_id, pred_dir, pred_taken, pred_slot));
      return;
    end
    if (!presented.exists(cycle - 3)) begin
      fail($sformatf("prediction %0d with no request three cycles before", pred_id));
      return;
    end
    predictions++;
    if (cycle - 3 < first_cycle + WalkCycles - 1) begin
      walk_predictions++;
    end

    // The request that was in S2 when its thread's flush was accepted
    // follows the flushed block, and the fetch side discards it.
    id = pred_id;
    if (cycle == last_flush_cycle[id[5]] + 1) begin
      return;
    end
    delivered[id] = presented[cycle - 3];
    delivered[id].cycle = cycle;
    unretired[id[5]].push_back(id);
  endtask

  // Hits and end slots are known in every served cycle, and each hit's
  // details are known where it is set.
  task automatic check_partitions();
    for (int p = 0; p < Partitions; p++) begin
      logic [11:0] field_mask;
      field_mask = {{3{prov_hit[p][3]}}, {3{prov_hit[p][2]}}, {3{prov_hit[p][1]}}, {3{prov_hit[p][0]}}};
      if ($isunknown({match_hit[p], prov_hit[p], alt_hit[p], s2_end[p]})) begin
        fail($sformatf("u_part%0d: match_hit %b prov_hit %b alt_hit %b s2_end %b", p, match_hit[p], prov_hit[p],
                       alt_hit[p], s2_end[p]));
      end else if ($isunknown({match_dir[p] & match_hit[p], prov_way[p] & prov_hit[p], prov_u[p] & prov_hit[p],
                               prov_table[p] & field_mask, prov_ctr[p] & field_mask, alt_dir[p] & alt_hit[p]})) begin
        fail($sformatf("u_part%0d: details of a hit unknown", p));
      end
    end
  endtask

  initial begin
    int seed;
    logic thread;
    logic [31:0] status;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Both resets are asserted from the start, and the outputs must be known
    // from the first edge on. Released in cycle r, the core serves from
    // cycle F = r + 2.
    @(negedge clk);
    repeat (ResetCycles) begin
      @(negedge clk);
      check_outputs();
    end
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    first_cycle = cycle + 2;

    // Requests alternate threads from the release on. Those before cycle F
    // are not served. Updates are offered throughout and taken after the walk.
    thread = 1'b0;
    while (cycle < first_cycle + WalkCycles + TrafficCycles) begin
      logic [5:0] oldest;
      logic [5:0] newest;
      @(negedge clk);
      check_outputs();
      if (cycle == first_cycle) begin
        xprop_pkg::checking = 1'b1;
      end

      req_valid = 1'b0;
      upd_valid = 1'b0;
      fl_valid = 1'b0;
      thread = ~thread;
      if (unretired[thread].size() < MaxInFlight && cycle - last_flush_cycle[thread] > 3) begin
        req_valid = 1'b1;
        req_thread = thread;
        req_pc = {$urandom(), $urandom()};
        req_slot_valid = $urandom();
        req_slot_offset = $urandom();
        presented[cycle] = '{pc: req_pc, offsets: req_slot_offset, mask: req_slot_valid, cycle: cycle};
      end

      // the oldest block of the thread is updated, from the cycle after its
      // prediction on
      if (unretired[thread].size() > 0) begin
        oldest = unretired[thread][0];
        if (delivered[oldest].cycle < cycle) begin
          upd_valid = 1'b1;
          upd_id = oldest;
          upd_pc = delivered[oldest].pc;
          upd_slot_offset = delivered[oldest].offsets;
          upd_slot_valid = delivered[oldest].mask;
          upd_taken = $urandom();
        end
      end

      // now and then a flush of the other thread's newest earlier block
      if (cycle % 37 == 0) begin
        for (int position = unretired[~thread].size() - 1; position >= 1; position--) begin
          newest = unretired[~thread][position];
          if (delivered[newest].cycle < cycle) begin
            fl_valid = 1'b1;
            fl_id = newest;
            fl_slot = $urandom();
            fl_taken = $urandom();
            break;
          end
        end
      end

      if (upd_valid && upd_ready) begin
        void'(unretired[thread].pop_front());
        updates++;
      end
      if (fl_valid && fl_ready) begin
        while (unretired[~thread][$] != fl_id) begin
          void'(unretired[~thread].pop_back());
        end
        last_flush_cycle[~thread] = cycle;
        flushes++;
      end
    end
    @(negedge clk);
    check_outputs();
    req_valid = 1'b0;
    upd_valid = 1'b0;

    read_register(8'h08, status);
    if (status[2] !== 1'b1) begin
      fail($sformatf("STATUS %h after the walk, walk_done clear", status));
    end

    if (xprop_pkg::unknown_enables != 0) begin
      fail($sformatf("%0d rising edges under an unknown clock gate enable, first at %s", xprop_pkg::unknown_enables,
                     xprop_pkg::first_unknown));
    end
    if (walk_predictions == 0 || predictions <= walk_predictions || updates == 0 || flushes == 0) begin
      fail($sformatf("too little traffic: %0d predictions (%0d in the walk), %0d updates, %0d flushes",
                     predictions, walk_predictions, updates, flushes));
    end
    $display("cycle F %0d: %0d predictions (%0d in the walk), %0d updates, %0d flushes", first_cycle,
             predictions, walk_predictions, updates, flushes);
    if (errors != 0) begin
      $error("XPROP FAIL: %0d errors", errors);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
