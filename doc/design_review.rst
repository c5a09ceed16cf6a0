Erice-BPU design review
=======================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below is a case that fails in the plan as first written, with the
fix that the specification now carries and the test or run that covers it.
Findings R12 to R15 came up later, while the specification and the RTL were
written, and were checked the same way. Findings R16 to R20 come from a
second review of the plan; each case was then run as a directed test on the
design as it stood, and the last column says what the run showed. Findings
E1 to E4 come from the review of the plan for release 1.3, the allocation
disable made in metal, and E5 to E8 from a review of its specification,
RTL patch and ECO by a reviewer who had no part in them, and from the
author of its tests. Finding E9 is a case worked on release 1.3's top,
which release 1.4 mends in metal.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slot 0 hits table 6, way 1, counter 5, in partition 1. The top
       receives only hit and direction, so it cannot record table, way,
       counter or alternate, and the tables have no free read cycle at
       update time.
     - serious
     - Each partition sends per slot its best match's table, way, counter
       and useful bit and its second-best hit and direction, registered and
       off the loop. The metadata row gains the alternate direction (64
       bits).
     - Testbench runs ``test=directed`` and ``test=tables``: all 320
       provider cases (20 tables, 2 ways, 4 slots, 2 directions) checked
       through predictions against the reference model.
   * - R2
     - Block X reads {tag 0x3A1, counter 5}. Block W then allocates
       {0x1F0, 4} in the same slot. X's masked counter write leaves
       {0x1F0, 6, 1}.
     - minor
     - A provider update writes the whole 16-bit entry with the recomputed
       tag. Snapshot training is stated in the specification and followed
       by the model.
     - Testbench run ``test=directed``, an allocation between a block's
       prediction and its update.
   * - R3
     - Mask 1111 with slot 1 taken: one reading shifts once, another twice.
     - minor
     - Each earlier valid not-taken slot shifts a 0, the taken slot shifts a
       1, and a block with no taken slot shifts a 0 per valid slot.
     - Testbench run ``test=directed``, every end slot and every mask.
   * - R4
     - A request in the first cycle after reset reads row 100 in cycle 2,
       which the walk clears only in cycle 100. Prediction, folds and
       history go unknown for good, and updates collide with the walk's
       writes.
     - serious
     - During the walk every tagged hit and candidate is forced off and the
       base counter reads 01. ``upd_ready`` and ``fl_ready`` stay low until
       the walk ends. The first served cycle is stated in the interface
       specification.
     - Testbench run ``test=core_reset`` (request in cycle F, update
       offered during the walk); the four-state simulation after reset.
   * - R5
     - The core acknowledges at 3.5 ns, ``rst_n`` falls at 10.5 ns, and the
       register port still raises ``cfg_ack`` at 20 ns with cleared data.
     - serious
     - ``cfg_ack`` is masked in the ``cfg_clk`` domain by a synchronised copy
       of the core reset. The read-data holding register has no reset.
     - Testbench run ``test=registers``, a core reset in each handshake
       phase.
   * - R6
     - An allocation of {0x2A0, 3, 0} over {0x5C3, 6, 0} meets a read in the
       same cycle. Forwarding only counter and useful bits gives
       {0x5C3, 3, 0}, which neither order produces.
     - serious (final)
     - Forward the whole 16-bit entry under the pending write's slot mask,
       ahead of the tag compare. No new pins.
     - Testbench runs ``test=directed`` and ``test=tables`` on the final
       revision, allocation and provider writes met by reads of the same set
       in the same and the next cycles; the base revision shows the stale
       data.
   * - R7
     - The clock gates are closed during reset, so 2 x 768 history bits and
       the folds leave reset unknown.
     - minor
     - The synchronised reset is ORed into every gate enable.
     - The four-state simulation from reset.
   * - R8
     - At 136 x 64 um the macros take 31.2% of the partition, leaving
       0.094 um2 per cell at 55%. The T = 5 row is 154 um wide.
     - serious
     - First outline 146 x 70 um (T = 4), die about 302 x 189 um, and
       160 x 76 um at T = 5. The final outline is set at RTL freeze from
       the measured area.
     - Trial synthesis area and placed utilization, recorded in runs/.
   * - R9
     - From the farthest table of one north partition to the fold register
       of the other: 1,069 ps plus 100 ps skew and 25 ps clock OCV gives
       1,194 ps.
     - serious
     - The budget was derived again (1,060 ps with derates). The skew
       between partitions on the loop is held to 40 ps by matched branches
       to inner-end clock pins. Port budgets are 525 ps out and 845 ps in,
       and SLVT is allowed on the loop.
     - Placed timing at SS with the loop reported across the hierarchy;
       skew between partitions measured after the clock tree.
   * - R10
     - A candidate that needs the top's choice, delivered back and written
       with macro setup, takes 1,201 ps.
     - serious
     - Candidates are local to each partition. The checkpoint row is
       registered in S2 and written in S3.
     - Placed timing report of the checkpoint write paths.
   * - R11
     - 768 bits times 8 levels of AO22, a pipeline stage and the thread
       select make about 7,700 cells, not 6,000.
     - minor
     - The top's estimate is 15,700 cells, within the size limit.
     - Trial synthesis cell count by unit.
   * - R12
     - A flush is accepted in cycle a. Its own shift needs the restored
       history's taps in cycle a+4, but the other thread may be in S1 then,
       and the S1 tap bus serves that thread.
     - serious
     - The flush's own shift has its own tap bus (``fs_taps``) and its own
       fold update in the partition.
     - Testbench runs ``test=random``, flushes with the other thread in S1.
   * - R13
     - In the final revision an aging step clears the useful bits of row 9.
       A read of row 9 in the next cycle forwards the aging write's whole
       entries and sees every tag as 0.
     - serious (final)
     - An aging write covers only the useful bits when it is forwarded.
     - Testbench runs ``test=aging`` and ``test=tables`` on the final
       revision (aging steps met by a request in S1 or S2).
   * - R14
     - A table entry cleared by the walk holds tag 0. A request whose tag
       works out to 0 hits it.
     - minor
     - No change. The entry is a real entry with a strong not-taken
       counter, and the model follows the same rule.
     - Testbench runs ``test=random``, against the model.
   * - R15
     - A flush accepted in cycle a must squash the thread's request in S2,
       so ``fl_valid`` (640 ps input delay) gates the end slot, which must
       leave the top at 745 ps. Synthesis met either this path or the match
       path, never both.
     - serious
     - Only requests in S0 and S1 are squashed. The request in S2
       completes, its prediction is discarded by the fetch side, and the
       restore undoes its shift.
     - Testbench runs ``test=random``, flushes with the thread's request in
       S2.
   * - R16
     - Thread 0 has blocks 0 to 31 in flight and a flush names block 5. If
       the ID count simply goes on, the next block takes ID 0 with seven
       blocks in flight and overwrites the checkpoint and metadata of live
       block 0; a later update or flush of block 0 then trains or restores
       from the wrong row.
     - serious
     - The top gives out the IDs; after a flush the thread's next ID is
       ``fl_id`` + 1, a request that is not served takes none, and the
       in-flight span ends at ``fl_id``. The specification already said so;
       the interface specification now spells out the dead IDs.
     - Testbench test ``ids`` (in run ``test=directed,ids,duplicates``): 32
       blocks in flight, a flush of the fifth oldest beside a squashed
       request, a refill of 27, every ID checked, then allocations from the
       kept blocks' rows and flushes back to them. Passed on both revisions
       with no design change.
   * - R17
     - ``rst_n`` rises just before an edge. RTL simulation serves the first
       request in cycle N, but the synchroniser may take the release one edge
       later; the request in N is then ignored without notice, and a fetch
       side waiting for its prediction hangs.
     - serious
     - The interface specification counts the first request cycle F from the
       first edge after the release, over both outcomes, and makes it a
       rule for the fetch side; the core may be ready a cycle earlier.
     - Testbench test ``reset_phase`` (in run ``test=core_reset,reset_phase``):
       releases at five phases of the period, each also moved past edge E,
       the request of cycle F served in every case and one in F-1 only when E
       took the release. A contract check fails any request before F in every
       run. Passed with no design change.
   * - R18
     - In the final revision an update writes set 20, slot 1 (tag 0xABC,
       counter 6, useful 1) and an aging step then clears set 20's useful
       bits, both still held for forwarding when a read of set 20 comes.
       Forwarding the update's whole entry gives useful 1; an aging write
       with no tag gives a false tag and counter. The read must see 0xABC,
       6, 0.
     - serious (final)
     - Already built so (R13): an aging write is held with an empty slot
       mask and a flag and replaces only the useful bits, the newer write
       first. The specification now states the order.
     - Testbench test ``aging_forward`` (in run
       ``test=aging,aging_forward,aging_older``) on both revisions: update and
       aging of one set in both orders, met by reads three to six cycles
       after the step, and the useful bit that a later update writes back.
       Test ``aging_older`` meets the step in table 1, with the step's write
       landing at the end of the read's S1 just after an update that set a
       useful bit. Both passed with no design change.
   * - R19
     - Two blocks of one branch miss before either updates; the first
       records way 0 as its candidate, the second, after way 0 became
       useful, way 1. Both allocate, and the set holds the tag in both ways.
       A one-hot way select would merge the counters, and the provider way
       would be undefined.
     - minor
     - Already built so: way 0 wins for direction, counter, useful bit and
       provider way, in the RTL and the model. The interface specification
       now lists the case.
     - Testbench test ``duplicates`` (in run ``test=directed,ids,duplicates``):
       the case built through the ports, with counters 3 and 4 in the two
       ways and then 4 and 3. Passed with no design change.
   * - R20
     - Only the core is reset while ``cfg_ack`` is high. The acknowledge was
       masked by an asynchronous copy of the core reset after its last
       register, so ``cfg_ack`` fell at any time within the ``cfg_clk``
       period, possibly inside the requester's setup window, and the
       requester could end the access but keep old read data.
     - serious
     - The masked acknowledge passes one more ``cfg_clk`` register, so
       ``cfg_ack`` changes only at ``cfg_clk`` edges, falls at the first
       one after the core reset asserts, and cannot rise during the reset.
       Held up by that register, an acknowledge then met read data that the
       core reset had reloaded, because the holding register's gate enable
       included the reset. The reset is out of that enable now; the register
       has no reset to take.
     - Testbench run ``test=registers``: a core reset in each handshake
       phase, at five points of the ``cfg_clk`` period, with ``cfg_ack``
       checked to change only at ``cfg_clk`` edges and the data under it.
       Failed on the design as it stood (``cfg_ack`` falling 2.6 ns after an
       edge), then on the reloaded data; passes after both fixes.
   * - R21
     - A core reset pulse shorter than about 4 ns meets an acknowledge that
       is high, with the request still high. The ``clk`` side leaves reset
       and serves the held request again before the first ``cfg_clk`` edge
       drops the acknowledge. The requester, which sees the acknowledge at
       that edge, takes the new read's data and starts its next access, and
       the repeated access's acknowledge can then answer it.
     - minor
     - The interface specification (section Resets) sets the least width
       of ``rst_n`` at one ``cfg_clk`` period. A ``cfg_clk`` edge then falls
       inside every core reset, the requester takes its data there while
       the core still holds them, and lowers its request before the core
       can serve it again. No design change.
     - Found by reasoning on R20's fix. Testbench run ``test=registers``:
       core resets of the least width (10.05 ns) in each handshake phase at
       points across the ``cfg_clk`` period, each followed by a write that
       must land and a check that every acknowledge answers an access that
       waits for it; every reset the bench drives is checked against the
       least width (bench fault ``short_reset`` shows the check failing).
       Pulses of 0.5 to 9.9 ns did not reproduce the case in the bench,
       whose requester takes its data at the falling ``cfg_clk`` edge.

Release 1.1 floorplan
---------------------

The floorplan of release 1.1 (a die of at most 58,000 um2) was reviewed the
same way before its first layout run, with the requirements and the new
floorplan only. The cases were the register files and pins against the new
partition edges, the routing capacity of the partition's band and of the
strip, the M7 straps over the new columns, the clock to the farthest
partition and the loop's wires. Those that hold are not listed: every
register file, keep-out and pin fits at the stated coordinates, with the
macro pins on M4 tracks and the mirrored column's pins on the top's M5
tracks; a strap pair stands 0.006 um off each column's centre line; the
clock and the loop's wires grow by under 11 um and 7 um, a few picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22
     - The strip's least height of 44.5 um was found at four tables. At
       five, a 45.36 um strip has about 1,140 horizontal tracks across a
       base pair, 4% more than the 44.55 um trial. If the 850 crossing nets
       grow with the table count to about 1,060, some 100 tracks remain for
       the slots' read data over their partners and the pin wires, against
       about 250 in the trial, and the die's area leaves only one more row.
     - serious
     - The first top in the new outline is judged at global route before
       any detailed route. If it overflows, the strip takes its height from
       the horizontal channel, which holds no cells.
     - Runs 013 and 014: the top's global route ended with no overflow in
       both revisions (12.5% of the routing resources used), and detailed
       routing with no violation.
   * - R23
     - The plan speaks of 768-bit histories and 53 register files where the
       requirements give 640 bits and 45 at four tables.
     - minor
     - The floorplan says that five tables were chosen (run 001) and that
       the history register holds the 640-bit global history and 128 older
       bits for restores, as the specification does.
     - The floorplan, sections Partition and Strip.
   * - R24
     - The band height, the rows above the checkpoint pair and the free
       width at the row's west end did not follow from the coordinates when
       read with a 1 um keep-out above and below a register file.
     - minor
     - The keep-outs are stated (1 um at the sides, 0.54 um above and
       below, cut off at the core's edge) and the figures given from them:
       a 31.46 um band, ten rows above the checkpoint pair, 13.4 um of rows
       at the west end.
     - The floorplan check, which holds every cell out of the keep-outs and
       the checkpoint pair below the table row's (run 014), and its fault
       with the checkpoint pair raised 1 um.
   * - R25
     - The strip's rows above the base macros (8.9 um, not 9.2), the rows
       of the middle gap (64.2 um between keep-outs, not 66) and the
       strip's register file area (1,358 um2, not 1,406) were misstated.
     - minor
     - Figures corrected. The gap stays 2 um from the loop pins to the
       macros' edges, as the script sets it.
     - The targets check's strip utilization on every routed top (35.9% and
       36.5% in run 014).
   * - R26
     - The clock text gave 2.6 ps for the final revision's miss of its
       25 ps skew aim (22.6 ps of room, so 2.4 ps), called the 40 ps
       between partitions the specification's, and gave the clock pins
       both 0.5 and 0.512 um apart.
     - note
     - Corrected: 2.4 ps, the 40 ps is our own share of the 100 ps limit,
       and the pins are eight M7 tracks (0.512 um) apart.
     - The floorplan, section Clock tree.
   * - R27
     - A 145.82 um core is 2,700.37 sites, so its rows end at 145.8 um.
     - note
     - The core is given as 2,700 sites (145.8 um, 9,644.7 um2), which
       moves the utilization estimates by under 0.02 points.
     - The targets check's utilization on the routed partitions (51.13%
       and 55.05% in run 014).
   * - E1
     - The frozen check's ``layers`` named the layers that the change routes
       on (M1, M2). The check then compares their wires with the start and
       fails on every rewired net, while M3 to M7 are not held at all and
       the router moves neighbouring nets and clock trunks there.
     - serious
     - ``layers`` names the layers that the change must leave as they were:
       M5, M6, M7, V4, V5 and V6. Only the changed nets are routed, on M2 to
       M4, every other net held as a fixed shape.
     - ``[frozen]`` with ``base_layers``, pins, pin order, outline and those
       layers passes on both changed tops (runs 020 and 021). A first trial that
       routed every changed net anew failed it on M5, M6, V4 and V5.
   * - E2
     - The RTL was changed in place, so ``make signoff`` on release 1.3
       could not rebuild release 1.2's top, which the frozen check starts
       from.
     - serious
     - RTL, testbench and flow scripts stay at release 1.2. The RTL and
       test changes are patches in ``eco/alloc_disable``, applied to a copy,
       and each revision's ECO has its own configuration, which starts from
       the top that the same ``make signoff`` rebuilds.
     - ``make signoff`` from an empty build folder rebuilt release 1.2's
       layouts, made the change on both tops and signed off all six
       configurations (run 021). Run 020 had done the same before the
       splice joined every branch, and rebuilt release 1.2's layouts byte
       for byte as run 017 had built them. ``signoff lock`` holds ``rtl/``
       and ``tb/``.
   * - E3
     - Slack was read only on the allocation and CTRL paths. A scan
       neighbour's output gains wire to the new flop's scan input, and with
       nothing resized a path from that flop could end below zero.
     - minor
     - Before any spare is chosen, the ECO reads the slack through every pin
       that the change joins or loads, scan neighbours and scan enable
       included, and the record lists each one before and after.
     - The ECO's slack record at the level and flat, in both modes, with
       its floor of 10 ps of setup and 12 ps of hold (runs 020 and 021), and its
       fault with the floor raised.
   * - E4
     - A spare group at the east edge has a ``cfg_clk`` chain flop as its
       nearest neighbour. Joined there, the chain would cross between the
       two shift clocks with no lockup latch, which metal cannot add.
     - minor
     - The new flop joins the ``clk`` chain behind the nearest flop whose
       clock comes from ``clk`` (``u_config.age_period[6]`` in the base
       revision, ``u_config.g_counter[3].u_counter.count[3]`` in the final).
     - The scan shift check through every chain of both changed tops, and
       hold on both new shift paths at the fast corner (runs 020 and 021).
   * - E5
     - The scan chain trace stops on the new flop, a spare on a chain, and
       chain 8 grows from 2,285 to 2,286 flops and one more inversion, so
       patterns made from release 1.2's chain table fail on that chain.
     - serious
     - The trace takes the spares that the change wired as scan flops. The
       integration notes give release 1.3's chain lengths.
     - The scan shift check on both changed tops (runs 020 and 021).
   * - E6
     - In the final revision, ``writing`` (net ``_04316_``) loses seven
       allocation pins and has wires on M5. Routed anew on M2 to M4, it
       would lose its M5 and V4 shapes and fail the frozen check.
     - serious
     - A net with wires above M4 keeps them. The pieces that served only
       the pins it lost are trimmed back to the last branch point, its new
       pins get a branch from its own wire, and the ECO stops where a trim
       would cut above M4.
     - The frozen and routing checks on the final revision's changed top
       (runs 020 and 021); the trim takes 25 of the net's 80 pieces off.
   * - E7
     - The claim that older software keeps its behaviour assumed that it
       writes ``CTRL`` bit 3 as 0, which no rule asked. Release 1.2's own
       testbench writes 0xFFFFFFFB, which on release 1.3 stops allocation.
     - minor
     - The register map asks that unused bits are written as 0, and the
       specification makes the claim only for software that does.
     - ``+test=registers`` on the changed top expects ``CTRL`` to read 0xB
       after that write.
   * - E8
     - The interface gave no cycle at which the core performs a register
       access, so a test could place a CTRL write only within two cycles,
       and gating the bit one stage early looked like a synchroniser that
       took an edge more.
     - minor
     - The interface gives the cycle W as e+2, or e+3 when ``cfg_req``
       rises within the setup window of edge e.
     - ``+test=alloc_flight +exact_sync``, which fails on the bit gated one
       stage early, where the run without ``+exact_sync`` cannot tell.
   * - E9
     - A write is in flight, performed but not yet acknowledged, when
       ``cfg_rst_n`` pulses low for 275 ps between two ``clk`` edges. The
       requester, reset with the port, raises the next write 248 ps after
       the first ``cfg_clk`` edge after the release, so ``cfg_req`` is low
       for 584 ps and no ``clk`` edge sees it. The ``clk`` side still holds
       the first access as done, and acknowledges the second without
       performing it. A read in its place returns the holding register's
       old data.
     - serious
     - The synchronised port reset also enters ``clk`` through a two-flop
       synchroniser, and while it lasts the request reads low on the
       ``clk`` side, so the handshake returns to idle there too (the
       Erice-BPU interface specification, section Resets). Release 1.4
       makes it in metal from five spare cells.
     - ``+test=cfg_reset_short``: two write and two read rounds with
       pulses of 275 ps and 1.5 ns, whose premise (no ``clk`` edge sees
       ``cfg_req`` low) the test checks. It fails on release 1.3's RTL
       with ``register 0x04 read 0x00002000 ... expected 0x00003000``
       (``make sim-miss-port_reset-REV``).

