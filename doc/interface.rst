Erice-BPU interface specification
=================================

This is what the fetch side, the branch unit and software see of Erice-BPU,
at the ports of ``bpu_top`` and in its registers, and what the top sees of
each ``bpu_part``. It is complete enough to verify the design from. The
behaviour behind it is in the Erice-BPU specification.

Cycle n is the ``clk`` period that ends with rising edge n. A transfer on a
valid/ready port happens at an edge where both are high. Valid-only ports
transfer at every edge where valid is high.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, low active, asynchronous assertion
   * - ``req_valid``
     - in
     - 1
     - a fetch block is presented
   * - ``req_thread``
     - in
     - 1
     - its thread
   * - ``req_pc``
     - in
     - [47:5]
     - its 32-byte aligned address
   * - ``req_slot_valid``
     - in
     - [3:0]
     - conditional branches present, by slot
   * - ``req_slot_offset``
     - in
     - [19:0]
     - byte offset of slot s in bits [5s+4:5s]
   * - ``pred_valid``
     - out
     - 1
     - a prediction is delivered
   * - ``pred_id``
     - out
     - [5:0]
     - its block ID {thread, sequence}
   * - ``pred_dir``
     - out
     - [3:0]
     - predicted direction of each valid slot (0 for an invalid slot)
   * - ``pred_taken``
     - out
     - 1
     - the block ends at a taken slot
   * - ``pred_slot``
     - out
     - [1:0]
     - that slot (0 when ``pred_taken`` is low)
   * - ``upd_valid``
     - in
     - 1
     - an update is offered
   * - ``upd_ready``
     - out
     - 1
     - an update can be accepted
   * - ``upd_id``
     - in
     - [5:0]
     - block ID of the update
   * - ``upd_pc``
     - in
     - [47:5]
     - the block's address, as requested
   * - ``upd_slot_offset``
     - in
     - [19:0]
     - the block's offsets, as requested
   * - ``upd_slot_valid``
     - in
     - [3:0]
     - slots that executed and are trained
   * - ``upd_taken``
     - in
     - [3:0]
     - their outcomes
   * - ``fl_valid``
     - in
     - 1
     - a flush is offered
   * - ``fl_ready``
     - out
     - 1
     - a flush can be accepted
   * - ``fl_id``
     - in
     - [5:0]
     - block ID to return to
   * - ``fl_slot``
     - in
     - [1:0]
     - last slot of that block that executed
   * - ``fl_taken``
     - in
     - 1
     - its outcome
   * - ``cfg_clk``
     - in
     - 1
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - register port reset, low active, asynchronous assertion
   * - ``cfg_req``
     - in
     - 1
     - access request (four-phase)
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - [7:0]
     - byte address; bits [1:0] are ignored
   * - ``cfg_wdata``
     - in
     - [31:0]
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - access done
   * - ``cfg_rdata``
     - out
     - [31:0]
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - [9:0]
     - chain inputs: [2p+1:2p] partition p, [8] top ``clk``, [9] top ``cfg_clk``
   * - ``scan_out``
     - out
     - [9:0]
     - chain outputs, in the same order

All inputs are sampled at the rising edge of their clock and every output
leaves a register, so each output changes only at a rising edge of its own
clock, also when a reset asserts. The exception is ``cfg_rdata``, which
leaves the read-data holding register in the ``clk`` domain: it is loaded at
the ``clk`` edge that ends a read's cycle W, while ``cfg_ack`` is still low,
and holds until the next read. The top has no path from an input to an
output that does not pass a register.

Request and prediction
----------------------

A request presented in cycle t that is served produces ``pred_valid`` in
cycle t+3, with the block ID, the directions and the end slot. The top
gives out the block IDs, and the fetch side takes each block's ID from
``pred_id``. IDs are given out per thread in order: the sequence is 0 after a
core reset and counts up by one for every prediction of that thread,
wrapping at 32. A request that is not served or is squashed takes no ID.
After a flush of block ``fl_id`` the thread's next ID is ``fl_id`` + 1,
whatever IDs were given out after it: the blocks after ``fl_id`` are dead,
and their IDs are given out again. A block that keeps its ID across the flush
(``fl_id`` and those before it) keeps its checkpoint and metadata rows until
its ID is given out again, which the in-flight rule below puts after its
last update or flush.

A request is not served, and gives no prediction, when

* the core is in reset, or before cycle F' (see Resets);
* it has the same thread as the request served in the previous cycle. It is
  dropped and sets ``STATUS.alternation`` (sticky);
* its thread has a flush accepted in the same cycle. It is squashed, with no
  status;
* its thread had a flush accepted one to three cycles before. It is dropped
  and sets ``STATUS.restore`` (sticky).

A served request is also squashed, with no prediction, when a flush of its
thread is accepted in the cycle after it was presented (its S1). A request
of that thread presented two cycles before the flush (in its S2) completes:
its prediction is delivered in cycle a+1 and the fetch side discards it,
because it follows the flushed block. Its history shift is undone by the
restore.

The prediction follows the Erice-BPU specification, sections Slots, end slot
and history shifts, Hashes and Prediction, against the tables as described
under Collisions below.

The fetch side must keep these rules, which the testbench checks by
assertion:

* Threads alternate: no thread in two consecutive cycles.
* At most 32 blocks per thread are in flight, counted from the cycle in
  which the block's request is presented to the last update or flush that
  names it; a block that none will name leaves flight at its prediction.
  Because IDs are given out in
  order, the span from the oldest block still in flight to the newest one may
  hold at most 32 IDs, so that no ID is given out again while its earlier
  block is in flight. After a flush the span ends at ``fl_id``, so with 32
  blocks in flight and a flush of the fifth oldest, 27 new blocks may follow
  before the oldest has retired.
* No request before cycle F of the core reset that it follows, counted from
  the release as given under Resets, is served; the first request may be
  presented in cycle F whichever edge takes the release.
* No request of a flushed thread in the three cycles after the flush is
  accepted.

Update
------

``upd_ready`` is a register output. It is low in reset and during the
clearing walk, for one cycle at each aging step, and in the cycle after a
flush and an update are accepted together. An aging step that falls due in
that cycle is taken in the next one. An update may name a block only
from the cycle after its prediction was delivered. Its table and base writes
land at the edge that ends cycle a+6 for acceptance in cycle a, or a+7 when a
flush was accepted in cycle a too. Training follows the Erice-BPU
specification, section Update.

Flush
-----

``fl_ready`` is a register output. It is low in reset, during the clearing
walk, and in the four cycles after an accepted flush. A flush may name a
block only from the cycle after its prediction was delivered. The slot-valid
mask used for the flush's own shift is the block's, as requested; ``fl_slot``
counts as executed whether or not its mask bit is set. After the restore the
thread's history, folds, shift total and next block ID are as if the block
had ended at ``fl_slot`` with the flush's outcome.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - prediction read and update write on one set (tagged tables)
     - Base revision: a request presented in cycle t sees every write that
       lands at an edge up to the end of cycle t. Final revision: it sees
       every write that lands up to the end of cycle t+2, whole entries, and
       nothing later.
   * - prediction read and update write on one base row
     - Both revisions: the request in cycle t sees writes that land up to
       the end of cycle t.
   * - two updates writing one entry
     - Both write, in acceptance order; the later one stands. Entries of
       other slots in the row are untouched.
   * - update and flush accepted in one cycle
     - The flush reads the checkpoint and metadata first; the update reads a
       cycle later and its writes land a cycle later. ``upd_ready`` is low in
       the next cycle.
   * - update and flush naming one block
     - Independent. The update trains from the prediction-time snapshot and
       the flush restores the thread; neither changes what the other sees.
   * - checkpoint or metadata read and write of one ID in one cycle
     - Cannot happen: an update or flush may name a block only from the
       cycle after its prediction left, and the row is written at the edge
       that ends the prediction cycle.
   * - request and flush of one thread in one cycle
     - The request is squashed.
   * - aging step and update
     - The aging step takes an update slot; ``upd_ready`` is low in that
       cycle. Their writes never land at one edge, and land in that order.
   * - aging step and update writing one set, met by a read (final revision)
     - The read sees both in landing order: an update that landed first
       gives its tag and counter, and the aging step clears the useful bit;
       an update that landed second gives its whole entry.
   * - both ways of a table hold a slot's tag
     - Possible when two blocks of one branch miss before either updates and
       allocate into different ways. Way 0 wins for the direction, counter,
       useful bit and the provider way recorded in the metadata; way 1 is
       not read for that slot until its tag changes.
   * - update or flush offered during the clearing walk
     - Not accepted until the walk ends.
   * - ``CTRL`` write and updates in flight
     - An update reads ``update_enable`` and ``alloc_disable`` once, in its
       decision cycle R+2, which is a+3 for acceptance in cycle a (a+4 when
       a flush was accepted in cycle a too). A write that the core performs
       in cycle W acts on every update whose decision cycle is after W, and
       on no other: with acceptance in cycle a, on updates with a >= W-2
       (a >= W-3 beside a flush). All writes of one update see the same
       value of each bit. A request presented in cycle t uses
       ``tagged_enable`` of cycle t+2, so a write performed in cycle W acts
       on requests from cycle W-1 on.

Resets
------

Core reset (``rst_n``)
  Asserts asynchronously and releases through a two-flop synchroniser. It
  stays low for at least one ``cfg_clk`` period (10 ns), so that a rising
  ``cfg_clk`` edge falls inside every core reset. The requester then takes
  its last read data at that edge while the core still holds them, and
  lowers its request before the core could serve it again. A shorter pulse
  is outside this specification. Met by a register access whose
  acknowledge is high, it could reload the read data under that
  acknowledge and let a repeated access acknowledge the requester's next
  one. Let
  edge E be the first rising ``clk`` edge after ``rst_n`` rises. The
  synchroniser takes the release at edge E, or, when ``rst_n`` rises within
  the recovery window of edge E, at edge E+1; which one it is cannot be seen
  from outside, and RTL simulation always shows edge E. Let cycle F be the
  third cycle that ends at or after edge E+1, that is the cycle ending with
  edge E+3. The fetch side presents its first request no earlier than cycle
  F; that request is served whichever edge took the release. When edge E
  took it, the core is ready one cycle early, in F-1, and the other figures
  below come one cycle earlier too; the fetch side must not rely on that
  cycle. Let F' be F-1 when edge E took the release and F otherwise. The
  clearing walk runs in cycles F' to F'+127. Requests presented in cycles F'
  to F'+126 see no tagged hit and read every base counter as 01; from F'+127
  on they see the cleared tables. ``upd_ready`` and ``fl_ready`` are first
  high in cycle F'+128; the branch unit waits for them. From the first rising
  edge after ``rst_n`` falls until cycle F', ``pred_valid``, ``upd_ready``
  and ``fl_ready`` are low and no request is served. A transfer at that
  first edge is lost. A core reset clears histories, folds, shift totals,
  block IDs, all registers of the register map and the pipelines, and stops
  any register access in progress without an acknowledge: ``cfg_ack`` is low
  from the first ``cfg_clk`` edge after ``rst_n`` falls (the second, when
  ``rst_n`` falls within the setup window of the first) until the core is
  out of reset and a new access has completed. It changes only at ``cfg_clk``
  edges, so a requester that samples it on ``cfg_clk`` never sees it change
  inside its setup window.

Register port reset (``cfg_rst_n``)
  Returns both sides of the handshake to idle. The ``cfg_clk`` side drops
  ``cfg_ack`` from the first ``cfg_clk`` edge after ``cfg_rst_n`` falls. The
  synchronised port reset also reaches the ``clk`` side through a two-flop
  synchroniser, and while that side sees it the core starts no access and
  drops its acknowledge. The requester is reset with the port and lowers
  ``cfg_req``. A request that is high after the release is a new access,
  which the core performs once, whether or not a ``clk`` edge saw
  ``cfg_req`` low in between (for example when the requester lowers it for
  less than a ``clk`` period). The predictor, its registers and its counters
  are untouched. A write whose handshake the reset cuts short may or may not
  have been performed.

Acknowledge after a release
  Both resets release the ``cfg_clk`` side through two-flop synchronisers
  (``cfg_rst_n`` the handshake, ``rst_n`` the acknowledge mask), and the
  acknowledge then passes two synchroniser stages and the output register.
  ``cfg_ack`` therefore stays low at the first four rising ``cfg_clk`` edges
  after the later of the two releases, a pulse that no edge sees included,
  and can first rise at the fifth; when a release falls within the recovery
  window of the first edge, one edge later. The requester may raise
  ``cfg_req`` in the first ``cfg_clk`` cycle after the release.

Register port
-------------

The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises. It then lowers
``cfg_req`` and waits for ``cfg_ack`` to fall before the next access. For a
read, ``cfg_rdata`` is valid while ``cfg_ack`` is high. ``cfg_ack`` is low
while the core is in reset; a request held high across a core reset is served
once the core is out of reset, with the data of the registers after the
reset. A write performed by the core just before a core reset may be
performed again after it. An acknowledge that the requester sees high is
held for at least one whole ``cfg_clk`` cycle, with ``cfg_rdata`` stable
under it.

The core performs an access once, in one ``clk`` cycle W. With edge e the
first rising ``clk`` edge that samples ``cfg_req`` high, W is cycle e+2, or
e+3 when ``cfg_req`` rises within the setup window of edge e, which cannot
be seen from outside. RTL simulation always shows e+2. After a register
port reset, W is also no earlier than cycle p+2, where edge p is the first
rising ``clk`` edge that samples the synchronised port reset released (it
releases at the second rising ``cfg_clk`` edge after ``cfg_rst_n`` rises).
A read returns the registers of cycle W, and a write takes effect at the
edge that ends it.

.. list-table:: Register map (32-bit, in the ``clk`` domain)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - rw
     - 0x3
     - [0] ``tagged_enable``, [1] ``update_enable``, [2] ``age_enable``,
       [3] ``alloc_disable`` (release 1.3 on; earlier releases read it as 0)
   * - 0x04
     - ``AGE_PERIOD``
     - rw
     - 0
     - [15:0] cycles between aging steps; 0 stops aging. 1 must not be
       written, because it leaves no update slot
   * - 0x08
     - ``STATUS``
     - r, w1c
     - 0
     - [0] ``alternation`` (sticky), [1] ``restore`` (sticky),
       [2] ``walk_done`` (read-only, 1 from cycle F'+128)
   * - 0x0C
     - ``PRED_COUNT``
     - r, w clears
     - 0
     - predictions delivered
   * - 0x10
     - ``UPDATE_COUNT``
     - r, w clears
     - 0
     - updates accepted
   * - 0x14
     - ``MISPREDICT_COUNT``
     - r, w clears
     - 0
     - updates with at least one executed slot mispredicted
   * - 0x18
     - ``FLUSH_COUNT``
     - r, w clears
     - 0
     - flushes accepted
   * - 0x1C
     - ``ALLOC_COUNT``
     - r, w clears
     - 0
     - entries allocated
   * - 0x20
     - ``REVISION``
     - r
     - see fields
     - [7:0] revision (1 base, 2 final), [11:8] tables per partition

Other addresses read as 0 and ignore writes. Unused bits read as 0 and
must be written as 0, because a later release may give them a function:
release 1.3 gives one to ``CTRL`` bit 3, so a write of 0xFFFFFFFB to
``CTRL``, which sets the other bits on earlier releases as intended, also
disables allocation there. The
counters are 32 bits and wrap. ``PRED_COUNT`` counts a prediction in its
cycle, ``UPDATE_COUNT`` and ``FLUSH_COUNT`` count in the acceptance cycle a,
and ``MISPREDICT_COUNT`` and ``ALLOC_COUNT`` in cycle a+4 (a+5 when a flush
was accepted in cycle a too). A dropped request sets its ``STATUS`` bit in
the cycle in which it is presented. An event in the cycle W of a clear is
kept: a counter cleared in W counts the events of W, and a ``STATUS`` bit
written 1 in W stays set by a request dropped in W. A read returns the value
of the cycle in which the core performs it. Aging steps are not counted.

Partition ports
---------------

The top drives every ``bpu_part`` input from its own registers, except
``s2_end``, which leaves the slot chain, and ``s1_taps`` and ``fs_taps``,
which pass a thread select after the history registers. The cycle column names the stage in
which the value is valid.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - synchronised core reset, synchronous, low active
   * - ``hist_len``
     - in
     - [10T-1:0]
     - static
     - history length of local table j in [10j+9:10j]
   * - ``s1_valid``
     - in
     - 1
     - S1
     - a request is in S1
   * - ``s1_thread``
     - in
     - 1
     - S1
     - its thread
   * - ``s1_idx_hash``
     - in
     - [6:0]
     - S1
     - index hash
   * - ``s1_tag_hash``
     - in
     - [11:0]
     - S1
     - tag hash
   * - ``s1_slot_valid``
     - in
     - [3:0]
     - S1
     - slot-valid mask
   * - ``s1_slot_offset``
     - in
     - [19:0]
     - S1
     - slot offsets
   * - ``s1_taps``
     - in
     - [4T-1:0]
     - S1
     - bit 4j+i is h[L(j)-1-i] of the thread in S1
   * - ``s2_id``
     - in
     - [5:0]
     - S2
     - block ID of the request in S2, for the checkpoint write
   * - ``s2_end``
     - in
     - [4:0]
     - S2, late
     - end slot one-hot (bit 4: no taken slot); all zero keeps the folds and
       writes no checkpoint
   * - ``match_hit``
     - out
     - [3:0]
     - S2, early
     - per slot, some local table hits
   * - ``match_dir``
     - out
     - [3:0]
     - S2, early
     - per slot, the best local hit's direction
   * - ``prov_hit``, ``prov_table``, ``prov_way``, ``prov_ctr``, ``prov_u``
     - out
     - [3:0], [11:0], [3:0], [11:0], [3:0]
     - S3
     - per slot, the best local hit: local table (3 bits), way, counter,
       useful bit
   * - ``alt_hit``, ``alt_dir``
     - out
     - [3:0], [3:0]
     - S3
     - per slot, the second-best local hit and its direction
   * - ``ck_rd_valid``, ``ck_rd_flush``, ``ck_rd_id``
     - in
     - 1, 1, [5:0]
     - R
     - checkpoint read for an update, or for a flush
   * - ``up_idx_hash``, ``up_tag_hash``, ``up_slot_offset``
     - in
     - [6:0], [11:0], [19:0]
     - R+1
     - the update's hashes and offsets
   * - ``cand_valid``
     - out
     - [3:0]
     - R+2
     - per slot, the checkpoint's allocation candidate is valid
   * - ``wr_valid``, ``wr_age``, ``wr_age_row``
     - in
     - 1, 1, [6:0]
     - R+3
     - a write decision, or an aging step of one row
   * - ``wr_prov``, ``wr_prov_table``, ``wr_prov_way``, ``wr_prov_ctr``, ``wr_prov_u``
     - in
     - [3:0], [11:0], [3:0], [11:0], [3:0]
     - R+3
     - per slot, write the provider entry here with this counter and useful bit
   * - ``wr_alloc``, ``wr_alloc_taken``
     - in
     - [3:0], [3:0]
     - R+3
     - per slot, allocate at the checkpoint's candidate, with this outcome
   * - ``fs_valid``, ``fs_thread``, ``fs_count``, ``fs_last``, ``fs_taps``
     - in
     - 1, 1, [2:0], 1, [4T-1:0]
     - flush a+4
     - the flush's own shift: fs_count bits, zeros then ``fs_last``, with
       the restored history's taps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, [1:0], [1:0]
     -
     - two scan chains

R is the cycle in which the checkpoint read address is presented (a+1 for an
update or flush accepted in cycle a, a+2 for an update delayed by a flush).
For a flush read the partition loads the thread's folds from the checkpoint
at the edge that ends R+1. For an update read it forms each table's index
and each slot's tag from the checkpointed folds and ``up_*`` in R+1, and
registers them with the candidates. The write decision in R+3 becomes a row
write per table way that lands at the edge ending R+5, through two register
stages, which are the pending writes that the final revision forwards. After
its own reset each partition runs the clearing walk in the same cycles as
the top and forces ``match_hit``, ``prov_hit``, ``alt_hit`` and the
candidates off for every request whose S1 falls in the walk.
