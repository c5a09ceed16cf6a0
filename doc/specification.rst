Erice-BPU specification
=======================

Erice-BPU is the conditional-branch direction predictor of the server core's
front end. Every cycle it takes one 32-byte fetch block from the branch target
buffer, predicts up to four conditional branches in it, and says where the
block ends. It is a tagged geometric-history predictor: a 2-bit base table
indexed by address alone, and twenty tagged tables indexed and tagged by the
address hashed with ever longer stretches of the thread's global history. The
longest table that matches gives the prediction. Two SMT threads alternate, so
the unit predicts one block per cycle and each thread gets one every second
cycle. The target is ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C,
5% OCV).

The front end it serves fetches 32-byte blocks for two SMT threads, as
described in "Zen 5's core analysis on Strix Point" (sections Branch
Prediction and Clustered Fetch and Decode), and uses a tagged predictor
behind a fast first level, as "AMD Zen 2 Microarchitecture Overview" (The
Quick Analysis) describes for the TAGE predictor. Those articles are
background only.

This document is the plan of record: behaviour, pipeline, memories,
floorplan and clocking. What is visible at the ports and registers, with the
outcome of every collision, is in the Erice-BPU interface specification. The
reference model in the testbench follows both.

RTL freeze
----------

The RTL of both revisions is frozen as it stands since commit ``fa711be``.
From there on an RTL change needs a reason from a report, a review or a
failing test, and the commit that makes it names that reason. Since the
freeze, the register port's acknowledge has gained a ``cfg_clk`` register
and its read-data gate has lost the core reset (review finding R20, after a
failing test). Only the top changed; the partition is as frozen.

Levels and revisions
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - partition, hardened
     - ``bpu_part``
     - ``u_part0`` to ``u_part3``
     - T tagged tables (2T macros of 128x64), folded histories of both
       threads, hashes, tag compares, best match, allocation candidates,
       checkpoints (2 macros of 64x64), update writes, forwarding (final)
   * - top
     - ``bpu_top``
     - one
     - request port, PC hashes, histories, restore shifter, base predictor
       (4 macros of 128x64), choice across partitions, slot chain,
       prediction port, update metadata (1 macro of 64x64), update and flush
       pipelines, register port and its clock crossing

T is ``TablesPerPartition`` in ``bpu_pkg``, planned at 4 and allowed from 3
to 5. Trial synthesis at T = 4 gave far fewer cells than planned (about
47,000 in all for the base revision against about 90,000 placed), so T is
set to 5, the setting that comes nearest. The run records give the figures. Partition p holds global tables p*T to p*T+T-1, so ``u_part3`` holds
the longest histories. Each table's history length reaches the partition as a
10-bit tie-off (``hist_len``), so all four copies are one netlist. The lengths
are a geometric series from 6 to 640, rounded:

.. list-table::
   :header-rows: 1

   * - T
     - history lengths of tables 0 to 4T-1
   * - 3
     - 6 9 14 21 33 50 77 117 179 274 419 640
   * - 4
     - 6 8 11 15 21 28 38 52 71 97 133 181 247 337 460 640
   * - 5
     - 6 8 10 13 16 21 26 34 43 55 70 90 115 146 187 239 306 391 501 640

Two revisions are built from one source tree. ``base`` is the first drop.
``final`` adds pending-update forwarding in the partition and nothing else:
same ports, same outlines, same pins and the same macro placement. A
revision package (``bpu_rev_pkg``, one file per revision under
``rtl/rev/``) is named by each revision's design description, and both
revisions are signed off as variants of one configuration per level
(``bpu_part-base``, ``bpu_part-final``, ``bpu_top-base``, ``bpu_top-final``).

Clocks are ``clk`` (core, 1.176 ns) and ``cfg_clk`` (register port, 10 ns,
asynchronous to ``clk``). Modes are ``func`` and ``shift`` (scan shift, both
clocks at 10 ns).

Pipeline
--------

A request presented in cycle t gives its prediction in cycle t+3. Cycle n is
the clock period that ends with rising edge n.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - S0
     - t
     - The request arrives at the west edge. The top checks thread
       alternation, forms the PC hashes (7-bit index, 12-bit tag, base row
       and column) and registers them.
   * - S1
     - t+1
     - The top assigns the block ID, sends the request and the thread's
       history taps to the partitions and presents the base row to the base
       macros. Each partition forms each table's index and per-slot tags
       from the hashes, the slot offsets and the thread's folded histories,
       presents the index to both ways, and precomputes the five candidate
       fold updates. The final revision compares the index with its pending
       writes.
   * - S2
     - t+2
     - Macros read. Each partition compares tags and sends each slot's best
       match (hit, direction) to the top. The top takes the longest hit
       across partitions, else the base counter, runs the slot chain and
       returns the end slot as a one-hot (5 wires) to all partitions, which
       select the new folds of the thread. The top shifts the thread's
       history. Checkpoint rows and provider details are registered.
   * - S3
     - t+3
     - ``pred_*`` driven from registers at the west edge. Each partition
       writes its checkpoint row and sends its registered provider details
       to the top, which writes the update metadata row.

The per-thread recurrence is fold register, S1 hash, macro read, S2 compare,
choice and slot chain, fold register: two cycles with the SRAM read inside.
S1 of one thread runs beside S2 of the other, so every table read port is
busy every cycle under full load.

Loop budget at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst S2 path starts at the farthest table of one north-row partition and
ends at a fold register of the other north-row partition, so the skew between
partitions is on the path.

.. list-table::
   :header-rows: 1

   * - segment
     - ps
   * - macro read (218 ps typical view, derated 10%)
     - 240
   * - tag compare and way hit, forwarding mux in the final revision
     - 140
   * - wire to the inner-end pins, best match across the partition's tables
     - 145
   * - down to the top's logic on M7
     - 65
   * - choice across partitions and base, slot chain
     - 155
   * - end slot back to four partitions, 100 um inside and fan-out
     - 170
   * - fold select and setup
     - 110
   * - setup uncertainty
     - 35
   * - total with 5% derate included
     - 1060
   * - left for skew between partitions and clock OCV
     - 116

The partition's match outputs are therefore budgeted to leave 525 ps after
the clock, and its end-slot inputs to arrive by 845 ps. The clock pins of all
four partitions sit at their inner ends on matched top branches, and the skew
between partitions on this loop is held to 40 ps. S1 is short (about 400 ps),
so it takes the fold candidate work and S2 only selects.

Slots, end slot and history shifts
----------------------------------

A request carries a slot-valid mask v[3:0] and a 5-bit byte offset per slot.
Each valid slot gets a direction. The block ends at the first valid slot
predicted taken (the end slot e), or at none. The history then shifts:

* a 0 for each valid slot before e, in slot order, then a 1 for e;
* with no taken slot, a 0 for each valid slot.

So a block shifts k = 0 to 4 bits. With mask 1111 and slot 1 taken, the
block shifts 0 then 1 (k = 2). With mask 1010 and no taken slot it shifts
two zeros. A block with mask 0000 shifts nothing.

Each thread's history is a 768-bit shift register h, with h[0] the newest
bit. Shifting bits b1 to bk (b1 first) gives h' = (h << k) | {b1..bk}, with
bk in h'[0]. The newest 640 bits are the global history. The 128 older bits
let a flush return to any block in flight (at most 32 per thread, 4 bits
each). Every thread also keeps an 8-bit running shift total, which wraps.

Folded histories
~~~~~~~~~~~~~~~~

For each table j of history length L, each thread keeps an index fold of
W = 7 bits and a tag fold of W = 12 bits. A fold is the XOR of the history's
newest L bits, bit i placed at position i mod W:

    F = XOR over i < L of ( h[i] << (i mod W) )

When one bit b enters and h[L-1] leaves the window, the fold becomes

    F' = rotl1(F) ^ b ^ ( h[L-1] << (L mod W) )

with rotl1 a rotation left by one inside W bits. A block that shifts k bits
applies this k times, with the leaving bits h[L-1], h[L-2], ..., h[L-k] of
the history before the block. These four positions (L-1 to L-4) are the taps
that the top sends each partition for the thread in S1. In S1 the partition
computes all five candidates (end at slot 0, 1, 2, 3, or no taken slot) from
the mask and the taps, and in S2 the end-slot one-hot selects one. An
all-zero one-hot (no valid request, or a squashed one) keeps the folds.

Hashes
~~~~~~

The request address is ``req_pc[47:5]``, here called p[42:0] (p[i] is
address bit i+5). The top forms in S0:

.. list-table::
   :header-rows: 1

   * - value
     - width
     - definition
   * - index hash
     - 7
     - p[6:0] ^ p[13:7] ^ p[20:14] ^ p[27:21] ^ p[34:28] ^ p[41:35] ^ {6'b0, p[42]}
   * - tag hash
     - 12
     - p[18:7] ^ p[30:19] ^ p[42:31]
   * - base row
     - 7
     - the index hash
   * - base column
     - 5
     - p[11:7]

In the partition, table j's index and the tag of slot s are

    index(j) = index hash ^ index fold(j)

    tag(j, s) = tag hash ^ tag fold(j) ^ { offset(s), 7'b0 }

so one row serves the block and each slot's entry is told apart by its
offset. The update path forms the same values from ``upd_pc``, the update's
offsets and the checkpointed folds.

Memories
--------

All macros are the ASAP7 platform's 1R1W register files, read and written on
``clk`` through the wrappers ``sram_128x64`` and ``sram_64x64``. The read
address is captured at a rising edge and the data appears in the next cycle.
A read and a write of one address at the same edge return the old data.
Writes are bit-masked. The read data holds while no read is enabled. The
wrappers and the macro models are the project's own, because the platform's
models do not match the macros' pins.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - row
   * - tagged table j, way w
     - fakeregfile_128x64
     - 2T per partition
     - 128 sets; four slot entries
   * - checkpoints
     - fakeregfile_64x64
     - 2 per partition
     - 128 bits per block ID across the pair
   * - base predictor
     - fakeregfile_128x64
     - 4 at the top
     - macro s serves slot s; 32 two-bit counters per row
   * - update metadata
     - fakeregfile_64x64
     - 1 at the top
     - 64 bits per block ID

With T = 5 this is 48 macros in the partitions and 5 at the top, 53 in all
(45 at the planned T = 4).

Tagged entry
  Slot s of a row sits in bits [16s+15:16s]: tag in [16s+15:16s+4], counter
  in [16s+3:16s+1], useful bit in [16s]. The counter is 3 bits, unsigned,
  and predicts taken from 4 up. A tag hit is an exact compare of the 12 bits.
  A table hits for a slot when either way hits; way 0 wins if both do.

Base counter
  Column c of a base row sits in bits [2c+1:2c]. The counter predicts taken
  from 2 up.

Checkpoint row
  Bits [19j+6:19j] hold table j's index fold and [19j+18:19j+7] its tag fold,
  for the block's thread before the block. Bits [19T+5s+4:19T+5s] hold slot
  s's allocation candidate {valid, local table[2:0], way}. The rest is zero.
  Macro 0 holds bits [63:0] and macro 1 bits [127:64]. At T = 5 the row uses
  115 bits, so the whole range of T fits.

Metadata row
  Bits [10s+9:10s] hold slot s's provider {table[4:0], way, counter[2:0],
  useful}, with table 31 meaning no provider; [40+s] the alternate direction
  of slot s; [45+2s:44+2s] the base counter of slot s; [59:52] the thread's
  shift total before the block; [63:60] the slot-valid mask.

Prediction
----------

For each valid slot, the provider is the longest table that hits, across all
partitions: partition p's best match is its highest local table that hits,
and the top takes the highest partition with a hit. The prediction is the
provider's counter direction, or the base counter's when no table hits. The
alternate direction is that of the next longest hit (the provider's own
partition's second-best, else the best of the highest lower partition that
hits), else the base counter's.

Each partition also finds, per slot, its allocation candidate: its lowest
table above its own best match (or its lowest table when it has none) with a
way whose entry for that slot has the useful bit clear, way 0 first. The
candidate is stored in the checkpoint and needs nothing from outside the
partition, which keeps it off the loop.

With the control bit ``tagged_enable`` clear, every tagged hit is ignored and
the base counter predicts. Folds, checkpoints and metadata are written as
usual, with no provider recorded. Allocation candidates still count the
partition's own hits.

Update
------

An update names a block ID and gives the block's address, offsets, the slots
that executed (``upd_slot_valid``) and their outcomes (``upd_taken``). The
tables cannot be read again at update time, because every read port serves a
prediction every cycle. The update therefore reads the metadata row and
every partition's checkpoint row of that ID, recomputes each table's index
and tags from the checkpointed folds, and writes with bit masks. For each
executed slot s, with provider P (counter c, useful u), alternate direction
a, base counter b and outcome x, all as seen at prediction time (a slot in
``upd_slot_valid`` outside the block's mask is trained as if it had been
valid):

* With a provider, its whole 16-bit entry is written: the recomputed tag,
  the counter c moved one step towards x (saturating at 0 and 7), and the
  useful bit set to (dir(c) == x) when dir(c) != a, else left at u.
* Without a provider, the base counter b is moved one step towards x
  (saturating at 0 and 3).
* When the final prediction was wrong, one new entry {recomputed tag,
  counter 4 if x else 3, useful 0} is written at the lowest allocation
  candidate longer than the provider: the candidate of the lowest partition
  at or above the provider's partition that has one (any partition when
  there is no provider). Without a candidate nothing is allocated.

Counters move from the value seen at prediction time, so several blocks of
one branch in flight train it once each from the same snapshot, and the last
write wins. Writing whole entries keeps a stale snapshot from landing a
counter on a reallocated entry with another tag (review finding R2).

Writes of one update to one table way go out as one row write with a
combined mask. Every update, provider write or not, takes exactly the same
pipeline, so the table and base writes of an update accepted in cycle a land
at the edge that ends cycle a+6 (a+7 when a flush was accepted in the same
cycle, because the flush takes the read port first).

With the control bit ``update_enable`` clear, updates are accepted and
counted in ``UPDATE_COUNT`` and ``MISPREDICT_COUNT`` but write nothing, so
``ALLOC_COUNT`` does not count.

With the control bit ``alloc_disable`` set, a mispredicted update allocates
no entry: no allocation write reaches a partition and ``ALLOC_COUNT`` does
not count. Provider, base and useful-bit writes, aging, ``MISPREDICT_COUNT``
and predictions are as with the bit clear. The bit is added in release 1.3
as a change in metal at the top of both revisions. It resets to 0, and
``CTRL`` still reads 0x3 after a core reset, so software that writes unused
register bits as 0, as the interface specification asks, sees the
behaviour of earlier releases. Software finds the bit by writing it and
reading it back, since earlier releases read it as 0, and clears it again
at once, because allocation stops while it is set. ``REVISION`` is
unchanged. Both control bits
are read at the update's decision stage, so a ``CTRL`` write meets updates
in flight by the rule in the interface specification, section Collisions.

Flush
-----

A flush (``fl_id``, ``fl_slot``, ``fl_taken``) returns the thread to its
state before block ``fl_id`` and then shifts the valid slots before
``fl_slot`` as zeros and ``fl_taken`` as the last bit, so k is the number of
valid slots below ``fl_slot`` plus one. The mask is the block's own, from the
metadata. Folds come from the checkpoint. The history shifts back by the
difference of the current shift total and the block's, through a pipelined
shifter shared by both threads, and the flush's own bits then enter as for a
block. The thread's next block ID is ``fl_id`` + 1.

Requests of the flushed thread in S0 and S1 in the acceptance cycle are
squashed and give no prediction. One in S2 completes, because the flush
arrives 640 ps into the cycle, too late to stop the loop: its prediction is
delivered and discarded by the fetch side, and the restore undoes its
shift. The restore completes so that a request of
that thread is served again from the fourth cycle after acceptance. The flush
has priority over an update for the checkpoint and metadata read ports.

.. list-table:: Flush pipeline
   :header-rows: 1

   * - cycle
     - work
   * - a
     - flush accepted; squash of the thread's requests in S0 and S1; next block ID set
   * - a+1
     - metadata and checkpoint rows read
   * - a+2
     - folds loaded from the checkpoint; shift difference registered
   * - a+3
     - restore shifter: history shifted back, shift total restored
   * - a+4
     - the flush's own bits: taps of the restored history, folds and history shifted

Clearing walk
-------------

The macros power up unknown, so after every core reset a walk writes the 128
rows of every tagged table with zeros and every base row with weakly
not-taken counters (01), one row per cycle. Requests are served during the
walk, with every tagged hit and allocation candidate forced off and the base
counter read as 01, so no unknown value reaches a prediction, a fold or the
history (review finding R4). ``upd_ready`` and ``fl_ready`` stay low until
the walk ends. Checkpoint and metadata rows are always written by a
prediction before an update or flush can read them, and are not cleared.

A table entry of zeros is a real entry: a request whose tag works out to 0
hits it with a strong not-taken counter.

Useful aging
------------

With ``age_enable`` set and a nonzero ``age_period``, every ``age_period``
cycles one aging step clears the useful bits of one row (the row pointer
counts up and wraps) in every table way of every partition, by a masked
write. The step takes one update slot: ``upd_ready`` is low for that cycle.
A step that falls due in the cycle after an update and a flush were
accepted together, whose slot belongs to the delayed update, is taken one
cycle later, and the next step keeps the period. A full pass over the tables
takes 128 steps. The row pointer is 0 after a core reset and keeps its place
while aging is off. A step takes the update slot of the cycle in which
``upd_ready`` is low for it, and its write lands where the writes of an
update accepted in that cycle would. Steps are counted only while aging is
on and the clearing walk is over. The first step comes one period after
counting begins, and after a change of ``age_period`` the next step falls
due within the new period.

Pending-update forwarding (final revision)
------------------------------------------

Each partition holds the last two writes of each table way (set index, slot
mask, written entries), which are the writes that land at the edges ending
the read's S1 and S2. In S1 the read index is compared with them, and in S2
the whole 16-bit entry of every slot that a pending write covers (tag,
counter and useful bit) replaces the macro's stale data ahead of the tag
compare. An aging write is held like an update, with an empty slot mask and
a flag, and covers only the useful bits of every slot of its set: an older
held update of that set still gives its tag and counter while the useful bit
reads 0, and a newer one gives its whole entry. An aging step and an update
never land at one edge (the step takes an update slot). A prediction then sees
the tables exactly as they stand after its S2, which the model and the
interface specification describe as ordinary write-then-read order. The
feature adds about 8% to the partition's logic, one mux level on the loop,
and no pins. Forwarding the whole entry matters: forwarding only counter and
useful bits would combine a new counter with an old tag (review finding R6).

The base predictor is not forwarded in either revision.

Register port
-------------

A four-phase request and acknowledge port on ``cfg_clk``. The request is
synchronised into ``clk``, the registers live in the ``clk`` domain, and the
acknowledge is synchronised back. The read-data holding register has no
reset, so data under an acknowledge never change. ``cfg_ack`` is masked in
the ``cfg_clk`` domain by a copy of the core reset that asserts at once and
releases through a synchroniser, so no access completes while the core is in
reset (review finding R5). The masked acknowledge passes one more ``cfg_clk``
register before it leaves, so ``cfg_ack`` changes only at a ``cfg_clk`` edge,
also when the core reset asserts in the middle of an access (review finding
R20). The synchronised port reset also enters ``clk`` through a second
synchroniser, and the request counts there only while that one is released,
so a port reset returns the ``clk`` side to idle even when no ``clk`` edge
sees ``cfg_req`` low (review finding E9). The register map is
in the interface specification.

Clocks, resets and test
-----------------------

The core clock enters at the northeast corner. Insertion delay is at most 595
ps and skew at most 100 ps through the partitions, so the top's tree is
balanced against the partitions' own insertion. Macro clock pins hang on the
register tree, not on a separate macro tree.

``rst_n`` is asserted asynchronously and released through a two-flop
synchroniser. Because the release may be taken one edge later than RTL
simulation shows, the interface specification gives the first cycle in which
the fetch side may present a request over both outcomes (review finding
R17). Every other core flop uses the synchronised reset
synchronously, because ASAP7's scan flops have no asynchronous reset. The
partitions get the synchronised reset as an ordinary input. ``cfg_rst_n``
does the same for the register port's ``cfg_clk`` flops.

Full scan uses muxed-D scan flops, with chains per clock domain: two per
partition, one for the top's ``clk`` flops and one for its ``cfg_clk`` flops.
The scan ports stand in the RTL with their outputs tied low and are stitched
after the first global placement. Clock gates are ASAP7 ICG cells behind the
``clock_gate`` wrapper, with the test enable on ``scan_en``. The fold and
history registers of each thread, the pipeline registers and the
configuration registers are gated. Every gate's enable includes the
synchronised reset, so gated registers do take their reset (review finding
R7).

Floorplan
---------

The outline was first set at RTL freeze from the measured final-revision
area at 55% partition utilization (run record 006): partitions of
160 x 61 um and a die of 330.264 x 206.55 um, which became 160 x 61.83 um
once the core was sized in whole rows (release 1.0, run record 011). Release
1.1 keeps the partition's core area in a squarer outline, 146.9 x 67.23 um,
with the checkpoint pair moved out of the table row, and the die shrinks to
303.912 x 190.08 um (57,768 um2). The Erice-BPU floorplan derives both. The
figures below were the first estimate.

The die is a landscape 1.6:1 rectangle, about 330 x 206 um at T = 5 (302 x
189 um at T = 4). Four partitions of about 160 x 76 um (146 x 70 um at T =
4) stand in two rows with 10 um channels. A top strip about
39 um high runs along the whole south edge, its height set by the top's
upright 33.6 um macros. Top-level wires may cross partitions only on M7,
which is vertical, so every partition has its pins on its south edge: the
south row faces the strip directly, and the north row faces the middle
channel and reaches the strip over the south row on M7 (about 80 um). The
east column is mirrored (MY), so all four partitions' loop pins sit at their
inner ends, near the middle of the die, where the top's choice and slot chain
are placed.

Inside a partition the macros stand upright in one row along its north edge,
because their pins are on M4 along one long side. Each table's two ways face
each other across a channel of about 9 um that holds that table's compares
(way 0 mirrored, way 1 not). Pairs stand back to back. The checkpoint pair
sits off the loop, at the outer end of the row in release 1.0 and at the
southwest corner of the logic band from release 1.1. The logic band below the row holds
hashes, folds, best match, update and checkpoint logic, and the pins. The
macros need about 50 ps of hold buffering on their pins, and the channels
leave room for it.

The strip holds, from west to east: request and prediction registers, the
histories and restore shifter, the base predictor macros with the choice and
slot chain at the middle, the update metadata macro and the update and flush
logic near the south pins, and the register port and scan ports at the east
edge.

.. list-table::
   :header-rows: 1

   * - edge
     - top ports
   * - west
     - ``req_*``, ``pred_*``
   * - south
     - ``upd_*``, ``fl_*``
   * - east
     - ``cfg_*``, ``scan_*``, ``cfg_rst_n``
   * - north, at the east corner
     - ``clk``, ``rst_n``

Partitions route up to M6 and bring their supply pins out on M6. The top
routes up to M7, and its M7 straps cross the partitions' M6 pins. The static
IR-drop limit of 3% per rail is shared out as 1.5% inside a partition and
1.5% at the top, because the two drops add. Macro power counts 1.2 mW per
128x64 and 0.8 mW per 64x64.
