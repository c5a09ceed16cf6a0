Erice-BPU integration notes
===========================

Erice-BPU is handed to chip integration as one hard block, ``bpu_top``,
with four copies of the hardened partition ``bpu_part`` inside it. It runs
``clk`` at 1.176 ns (850 MHz) at the slow corner in ASAP7. The two
revisions, ``base`` and ``final``, have the same outline, ports, pin edges
and supply grid, so one floorplan of the core serves either. What each port
does is in the Erice-BPU interface specification, and the budgets below are
derived in the Erice-BPU timing constraints.

Measured figures name the run that made them. The layouts are those of run
021, which built every level of both revisions from an empty build folder
and signed them off (``make signoff``), in the outline of release 1.1 with
the spare cells of release 1.2: the released tops and partitions of release
1.2, and the tops of release 1.3, which add ``CTRL`` bit 3
(``alloc_disable``) to them by a change in metal (section Release 1.3).
Release 1.2's figures came out there as run 017 had recorded them, and run
020 had rebuilt its layouts byte for byte as run 017 had built them, so
figures that name run 017 hold for it. Unless a
section says otherwise, a figure holds for the tops of both releases. Figures that rest on the register
files' typical-only views (power, IR drop and paths through the register
files) are estimates.

Outline
-------

The block is a rectangle of 303.912 x 190.08 um (run 017) with its origin
at the lower-left corner, and every position in this note is in um from
that corner. There is no ring. The partitions stand flush with the west,
north and east edges, and the top's own logic and register files fill a
strip along the south edge.

.. list-table:: Partitions in the block (run 017)
   :header-rows: 1

   * - instance
     - lower-left corner (um)
     - orientation
   * - ``u_part0``
     - 0, 45.36
     - R0
   * - ``u_part1``
     - 157.012, 45.36
     - MY
   * - ``u_part2``
     - 0, 122.85
     - R0
   * - ``u_part3``
     - 157.012, 122.85
     - MY

Each partition is 146.9 x 67.23 um. Release 1.0 had a block of
330.264 x 206.55 um with partitions of 160 x 61.83 um, with the same
ports on the same edges.

Pins
----

Every signal pin sits on the edge that faces its neighbour:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - neighbour
   * - west
     - M4
     - ``req_*``, ``pred_*``
     - branch target buffer and fetch
   * - south
     - M5
     - ``upd_*``, ``fl_*``
     - branch unit
   * - east
     - M4
     - ``cfg_*``, ``scan_*``
     - register bus and test access
   * - north, at the east corner
     - M7
     - ``clk``, ``rst_n``
     - core clock spine

The table below gives each pin's place. Positions on the west and east
edges are y, those on the south and north edges are x, and a bus gives the
span of its bits. It is generated from the base revision's routed layout
by ``make doc-ports``, which fails when the final revision's pins differ
from it. The final revision's floorplan takes the base revision's pin file
at both levels, so the table holds for both revisions, and the sign-off
command's frozen check holds the final revision's pins, pin order and
outline to the base revision's (run 017). The partition's pins are those
of release 1.1. The top's pins keep their edges and layers, but the pin
placer set them anew on release 1.2's top netlist, which is synthesised
against the partition's new timing views, and 214 of the 273 moved along
their edge, by 1.2 um on average and 12.5 um at most.

.. include:: ports_bpu_top.rst

The partition is handed over at its own level too. Its pins lie on its
south edge, in its own frame. The east copies are mirrored, so a pin at x
in this table lies at 303.912 - x on the die.

.. include:: ports_bpu_part.rst

Timing budgets
--------------

Each budget is the input or output delay that the core's side of a path
may take. It counts from the clock edge as it reaches the block's
registers, at their mean arrival (see Clock), and holds at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty. Hold is
checked at the fast corner (FF) as well, with 8 ps of uncertainty and every
minimum delay at 0. Every input must be driven at least as strongly as a
``BUFx4_ASAP7_75t_R``, and every output may be loaded with at most 5 fF.

.. list-table:: Budgets in ``func``
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``req_*``
     - ``clk``
     - 470
     -
   * - ``pred_*``
     - ``clk``
     -
     - 530
   * - ``upd_*``, ``fl_*``
     - ``clk``
     - 640
     - 640
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``
     - ``cfg_clk``
     - 4000
     - 4000
   * - ``cfg_rdata``
     - launched by ``clk`` (the read-data holding register)
     -
     - at its pin within 1176 ps of the ``clk`` edge at the holding
       register; valid while ``cfg_ack`` is high
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk``
     - 235.2
     - 235.2
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``cfg_clk``
     - 2000
     - 2000

In scan shift (``shift``), ``scan_en`` is held at 1, both clocks run at
10 ns (100 MHz), and every port takes 20% of the period, 2000 ps. ``clk``
and ``cfg_clk`` are asynchronous, and the register port crosses between
them inside the block. ``rst_n`` and ``cfg_rst_n`` are asynchronous inputs.

Both modes pass at every corner, in sign-off and in flat timing through
the partitions (run 017).

.. list-table:: Margins at the slow corner (setup) and the fast corner (hold), run 017
   :header-rows: 1

   * - paths
     - base (ps)
     - final (ps)
   * - setup, the top's own paths (sign-off)
     - +62.8
     - +47.8
   * - hold, the top's own paths (sign-off)
     - +12.1
     - +12.1
   * - setup, flat through the partitions
     - +60.2
     - +59.7
   * - hold, flat through the partitions
     - +10.8
     - +11.5

In both revisions the worst flat path starts at a branch unit input on its
budget (``fl_valid`` in the base revision, ``fl_id`` in the final) and ends
at the request stage's clock gate enable (``u_request.u_s1_gate``).

Clock
-----

``clk`` enters on M7 at the north edge at x = 298.384 um, about 5.5 um from
the northeast corner, above ``u_part3``, with ``rst_n`` 0.512 um west of
it. The top's tree takes it down to the strip and
out to the four partitions' clock pins, and each partition has its own tree
behind its pin. Flat timing measures the tree from the ``clk`` pin to the
clock pins of all registers and register files on the die, through both
levels, at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - base (ps)
     - final (ps)
     - limit (ps)
     - run
   * - insertion delay, to the latest clock pin
     - 375.8
     - 398.1
     - 595
     - 017
   * - skew over all of them
     - 68.5
     - 81.0
     - 100
     - 017
   * - mean arrival at the top's registers, midway between early and late
     - 326.7
     - 352.6
     -
     - 017

The budgets count from that mean arrival, so the core's tree must deliver
``clk`` to the pin earlier than to the neighbours' registers by as much.
``cfg_clk`` enters on M4 at the east edge and clocks only the register
port's side of the crossing.

Resets and the first request
----------------------------

``rst_n`` enters beside ``clk`` and ``cfg_rst_n`` at the east edge. Both
are low active, asserted asynchronously and released through two-flop
synchronisers inside the block, so the core needs no synchroniser of its
own. The rules are in the Erice-BPU interface specification, section
Resets. In short, a core reset lasts at least one ``cfg_clk`` period
(10 ns), and the fetch side presents its first request no earlier than the
cycle that ends with the third rising ``clk`` edge after edge E, where E is
the first rising edge after ``rst_n`` rises. The branch unit waits for
``upd_ready`` and ``fl_ready``, which stay low through the 128-cycle
clearing walk that follows every core reset.

Scan
----

The block has ten scan chains of muxed-D flops. ``scan_en`` holds them in
shift and also opens every clock gate.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chain
     - clock
   * - [2p+1:2p]
     - the two chains of partition p (``u_part0`` to ``u_part3``)
     - ``clk``
   * - [8]
     - the top's ``clk`` flops
     - ``clk``
   * - [9]
     - the top's ``cfg_clk`` flops
     - ``cfg_clk``

The scan flops have an inverting output only, so a bit leaves its chain
inverted once for every flop and inverter on the way. The scan shift check
traced every chain and shifted a pattern through each at 10 ns on both
revisions (run 017): 768 flops in each partition chain, 2,285 in the top's
``clk`` chain and 3 in its ``cfg_clk`` chain in the base revision, and
973 flops in each partition chain with the same two top chains in the
final. The spare flops stay off the chains. The check is described in the
Erice-BPU checks beyond sign-off, section Scan shift.

Power
-----

The block has one supply pair. Its supply pins are the top's M7 straps,
which run the whole height of the die. They cross the partitions and drop
vias onto the partitions' own M6 supply pins, so every partition is fed
from above along its whole width.

.. list-table:: Supply pins (runs 014 and 017)
   :header-rows: 1

   * - level
     - net
     - layer
     - width (um)
     - places (um)
   * - ``bpu_top``
     - VSS
     - M7, vertical
     - 0.544
     - centre x = 2.76 + 5.414k, k = 0 to 55
   * - ``bpu_top``
     - VDD
     - M7, vertical
     - 0.544
     - centre x = 3.376 + 5.414k, k = 0 to 55
   * - ``bpu_part``
     - VSS
     - M6, horizontal, x = 0.54 to 146.34
     - 0.416
     - lower edge y = 0.845 + 10.8k, k = 0 to 6
   * - ``bpu_part``
     - VDD
     - M6, horizontal, x = 0.54 to 146.34
     - 0.416
     - lower edge y = 1.357 + 10.8k, k = 0 to 6

The top's straps stand in VDD and VSS pairs, and the gap of one pair lies on
the centre line of each partition column (x = 73.45 and 230.462), so that
every partition's M6 pins are fed 0.308 um either side of that line. Each
net of the partition also has an 11 um M6 pin over the checkpoint pair
(x = 16.98 to 28.092, y = 30.08 and 30.592), where the register files' own
grid reaches M6.

The partitions' places are in their own frame. The static IR-drop limit is
3% per rail (21 mV at 0.7 V) from the block's M7 pins to its cells, so the
core's grid down to those pins counts outside it. The specification shares
it out as 1.5% at the top and 1.5% inside each partition, because the two
drops add (the Erice-BPU floorplan, section Power grid). All drop
figures are estimates.

.. list-table:: Static drop per rail, run 017
   :header-rows: 1

   * - where
     - share
     - base
     - final
   * - the top, worst rail (sign-off, at ``u_part1``)
     - 1.5%
     - 1.00%
     - 1.01%
   * - the partitions' M6 pins, current spread along them (own check)
     - 1.5%
     - 0.108%
     - 0.109%
   * - inside each partition, from its M6 pins (sign-off)
     - 1.5%
     - 0.97%
     - 1.08%
   * - the partitions' cells, from the M7 pins (own check)
     - 3%
     - 1.078%
     - 1.194%

Sign-off places each partition's whole current at the partition's centre
line on each M6 stripe, and the top's straps stand in pairs astride that
line, so its worst node at the top lies there. Our own check spreads the
current along the stripes and adds the partition's own drop, which bounds
the drop at the partition's cells from above.

On the sign-off bench's sustained workload, one block per cycle at the
typical corner, the block draws 344.2 mW in the base revision and
346.6 mW in the final (run 017), spare cells included. Each partition's
share is 76.5 mW and 77.1 mW. Most of it is the register files, so these
figures are estimates. The spare cells' leakage is about 0.09 uW on the die
at the typical corner (1.2 uW at the slow one), by the library's leakage
averaged over each cell's states.

Routing over the block
----------------------

The block routes signals and clocks on M2 to M7, and the partitions inside
it up to M6. Its M7 straps and wires span the whole die, so the core may
route over the block on M8 and above only, and reaches the block's supply
by vias from M8 onto the M7 straps.

Views
-----

REV is ``base`` or ``final``, and LEVEL is ``bpu_top`` or ``bpu_part``.

.. list-table::
   :header-rows: 1

   * - make target
     - builds
   * - ``views-REV``
     - the hand-off views of both levels under ``build/views/REV/LEVEL/``:
       GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF per
       corner, and the SDC of each mode
   * - ``views-readback-REV``
     - reads those views back
   * - ``signoff``
     - every level of both revisions from the sources, with sign-off, the
       checks beyond it and the views
   * - ``doc-ports``
     - the pin tables of this note, from the routed layouts of the run
       that ``LAYOUT_RUN`` names

Timing in the Liberty views that passes through a register file is an
estimate, from the register files' typical view derated by 10% at every
corner.

Run 017 built the views of both revisions and read each back once in a
fresh session. The LEF and slow Liberty of each level were linked in a
one-instance wrapper under a core-level SDC, and the routed netlists were
timed with their slow SPEF against the sign-off figure of the same run:

.. list-table:: Read-back, run 017
   :header-rows: 1

   * - view
     - base
     - final
   * - ``bpu_part`` LEF and slow Liberty in a wrapper
     - passes: 315 pins, setup +124.7 ps, hold +71.1 ps
     - passes: 315 pins, setup +124.0 ps, hold +79.8 ps
   * - ``bpu_top`` LEF and slow Liberty in a wrapper
     - passes: 273 pins, setup +171.1 ps, hold +51.8 ps
     - passes: 273 pins, setup +175.5 ps, hold +50.6 ps
   * - ``bpu_part`` netlist and slow SPEF, setup against sign-off
     - +23.2 ps against +22.7 ps
     - +16.9 ps against +16.9 ps
   * - ``bpu_top`` netlist, four partitions and slow SPEF, setup against
       sign-off
     - +58.9 ps against +62.8 ps
     - +47.7 ps against +47.8 ps

The partition's LEF keeps release 1.1's pins: its signal and supply pin
shapes and its size are the same as in run 014's views, compared pin by
pin.

Not read back: the GDS, which the sign-off command's DRC and LVS read, the
typical and fast Liberty and SPEF, and the shift-mode SDC. The sign-off
command extracts the same parasitics at every corner in ASAP7, so the three
SPEF files of a level are equal. The timing views leave out path exceptions
given with ``-through`` or ``-to``, so they can be tighter than the block.

Changes in metal
----------------

From release 1.2 every level of both revisions carries spare cells, so that
a functional change after the base layers are fixed can be made in metal
alone: 13 groups of 17 cells in each partition and 22 groups of 18 at the
top, each with two spare flops that the clock tree already clocks (the
Erice-BPU floorplan, section Spare cells). Their names start with
``spare_``, their inputs are tied through the groups' own tie cells and
their outputs are open. The spare report check lists them by kind and
region for each routed level, with the reach of each kind (the Erice-BPU
checks beyond sign-off, section Spare report).

A change in metal starts from the routed, filled and signed-off layout of
the release and of the revision that it changes, at each level it touches:

.. list-table::
   :header-rows: 1

   * - level
     - start database
     - spare plan
   * - ``bpu_part``
     - ``build/bpu_part-REV/final.odb`` (``final.def`` for sign-off)
     - ``build/bpu_part-REV/spares.txt``
   * - ``bpu_top``
     - ``build/bpu_top-REV/final.odb`` (``final.def`` for sign-off)
     - ``build/bpu_top-REV/spares.txt``

The start databases are rebuilt exactly from the release's commit, which the
README names: check it out, point ``build/`` at an empty folder and run
``make signoff``. It builds each revision's layouts at a fixed thread
count, seven threads on cores of their own, and the flow repeats exactly at
a fixed count; ``make layouts-REV`` builds one revision's layouts alone, on
the same cores and threads. A change to the partition also changes the
views that the top reads, so the top is timed again on the new views
(``top-abstract-REV``) before its own change, and the partition keeps its
pins and outline.

The sign-off command holds such a change to its start with its frozen
check. The changed level's configuration names the release's ``final.def``
as the start and keeps ``base_layers`` (the same cells in the same places,
fill included), ``pins``, ``pin_order`` and ``outline``; the spares that the
change wires stay where they are, so ``base_layers`` passes only if no cell
was added, moved, resized or removed. The final revision's configurations
today hold its pins and outline to the base revision's routed layout in the
same way.

Release 1.3
-----------

Release 1.3 adds one register bit, ``CTRL`` bit 3, ``alloc_disable`` (read
and write, reset 0), which stops the allocation of new entries while it is
set (the Erice-BPU interface specification, section Register port, and the
Erice-BPU specification, section Update). Software must write unused
register bits as 0: a write of 0xFFFFFFFB to ``CTRL`` sets the bit on
release 1.3. The ports, pins, outline, supply grid, timing budgets and
partitions are release 1.2's, and so are the partition's views.

The change is made in metal on the top of each revision, on release 1.2's
routed and filled top as ``make`` rebuilds it. No cell is added, moved,
resized or removed: ten spare cells of the strip are wired, and their
unused inputs stay on their group's tie nets. Only the nets that the change
touches are routed, on M2 to M4. A net with wires above M4 keeps them:
where it gains a pin, a branch runs from its own wire, and where it loses
one, the pieces that served only that pin are taken off. The base layers
and every shape from M5 up are release 1.2's, which the sign-off command's
frozen check holds (runs 020 and 021).

.. list-table:: Masks, release 1.2 to 1.3
   :header-rows: 1

   * - layers
     - release 1.3
   * - base layers (wells, active, gate, contacts and the cells' own M1)
     - unchanged
   * - M1 (the new vias' landing pads on the cells' pins), V1, M2, V2, M3,
       V3, M4
     - changed
   * - V4, M5, V5, M6, V6, M7
     - unchanged

.. list-table:: Spares used, runs 020 and 021
   :header-rows: 1

   * - function
     - base
     - final
   * - the bit (SDFHx1, on the ``clk`` tree and the top's ``clk`` chain)
     - ``spare_strip_g21_SDFHx1_0``
     - ``spare_strip_g21_SDFHx1_0``
   * - next state: the bit, the word 0 decode, the load enable, the hold
       term, the multiplexer and the reset (INVx1, INVx1, AND2x2, NOR2x1,
       AO21x1, AND2x2)
     - group 21
     - group 21
   * - read-back of bit 3 (AO22x1, one input pair tied high)
     - group 21
     - group 21
   * - allocation gating
     - OR2x2 and AND2x2 of group 19
     - two AND2x2 of group 19

Groups 19 and 21 stand in the strip's east half. The gating gates stand
beside the update logic whose allocation pins they take over, 10 to 16 um
from those pins, and the bit reaches them over about 55 um of M2 to M4
wire from group 21; it changes only on a register write. Of the top's 396 spare cells, 386 are left, all
still tied and open, and every cell of the top stays within 45.3 um of a
spare of each kind; the partitions' 221 spare cells each are untouched.
The spare report lists both (``check-spares-alloc_disable-REV``).

The new flop joins the top's ``clk`` chain (``scan_in[8]``) behind
``u_config.age_period[6]`` in the base revision and behind
``u_config.g_counter[3].u_counter.count[3]`` in the final. That chain holds
2,286 flops in release 1.3, one more than in release 1.2, and a bit leaves
it inverted once more than there. The other chains are release 1.2's.

To rebuild the changed tops, check out release 1.3's commit, point
``build/`` at an empty folder and run ``make signoff``: it rebuilds release
1.2's layouts exactly, makes the change on each top and signs off all six
configurations. ``make eco-alloc_disable-REV`` makes the change alone once
``make layouts-REV`` has built a revision. The results stand in
``build/bpu_top-alloc_disable-REV/`` (``final.odb``, ``final.def``,
``final.v``, ``final.spef``, ``final.gds``), with the spare list
(``reports/eco.spares.rpt``), the nets routed and branched
(``eco.changed_nets.txt``, ``eco.branch_nets.txt``) and the pins that the
change joins or loads (``eco.pins.txt``). ``views-alloc_disable-REV``
writes the changed top's views under
``build/views/alloc_disable-REV/bpu_top/``, with unchanged pins; the
partition's views are release 1.2's, under ``build/views/REV/bpu_part/``.


Release 1.4
-----------

Release 1.4 mends the register port reset on release 1.3's tops. Up to
release 1.3 the ``clk`` side of the handshake saw only ``cfg_req``, so a
``cfg_rst_n`` pulse that left ``cfg_req`` low for less than a ``clk`` period
(a requester that raises its next access in the first ``cfg_clk`` cycle
after the release, 248 ps after the edge) let the access before the reset
stand as done there, and the core acknowledged the next one without
performing it. From release 1.4 the synchronised port reset also enters
``clk`` through a two-flop synchroniser, and while it lasts the request
reads low on the ``clk`` side (the Erice-BPU interface specification,
section Resets). Normal accesses keep their cycle W and their acknowledge
edges; after a port reset, W comes no earlier than two ``clk`` cycles after
the port reset's release reaches ``clk``, and ``cfg_ack`` can still first
rise at the fifth ``cfg_clk`` edge after the release. The ports, pins,
outline, supply grid, timing budgets and partitions are release 1.3's.

The change is made in metal on release 1.3's changed top of each revision,
as ``make`` rebuilds it, in the same way as release 1.3's: five spare cells
of the strip are wired, no cell is added, moved, resized or removed, and the
changed nets are routed on M2 to M4, so the masks that change are again M1
(the vias' landing pads), V1, M2, V2, M3, V3 and M4.

.. list-table:: Spares used by release 1.4
   :header-rows: 1

   * - function
     - base and final
   * - the synchroniser's two stages (SDFHx1, on the ``clk`` tree and the
       top's ``clk`` chain)
     - ``spare_strip_g10_SDFHx1_0``, ``spare_strip_g10_SDFHx1_1``
   * - the core reset ahead of each stage's D, as in the design's own
       synchronisers (NOR2x1 of the port reset's and the stage's
       complements with the core reset's)
     - group 10, group 9
   * - the request gated with the second stage (OR2x2 on the request
       synchroniser's inverted output, ahead of its inverter)
     - group 21

The synchroniser's group is the nearest with two free spare flops: group
10, about 30 um south of the register port, since group 21 beside the port
holds release 1.3's flop. Its second NOR2x1 comes from group 9, 27 um
further west, group 10's own being taken by the first stage. The request
gate stands in group 21, 15 to 17 um from the inverter that it feeds. Of the top's 396 spare cells, 381 are left, all still tied and open,
and every cell of the top stays within 52.0 um (base) and 49.8 um (final)
of a spare of each kind, the NOR2x1 being now the farthest kind.

The two flops join the top's ``clk`` chain one after the other, behind
``u_config.g_counter[1].u_counter.count[7]`` in the base revision and
behind ``u_config.g_counter[0].u_counter.count[17]`` in the final. That chain
holds 2,288 flops in release 1.4, two more than in release 1.3, and a bit
leaves it inverted twice more. The other chains are release 1.3's.

``make eco-port_reset-REV`` makes the change once ``make layouts-REV`` has
built release 1.3's top, with its results in
``build/bpu_top-port_reset-REV/`` as for release 1.3, and the spares of
both changes in ``reports/eco.spares_all.rpt``.
