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
011, which built every level of both revisions from an empty build folder
and signed them off (``make signoff``). Figures that rest on the register
files' typical-only views (power, IR drop and paths through the register
files) are estimates.

Outline
-------

The block is a rectangle of 330.264 x 206.55 um (run 011) with its origin
at the lower-left corner, and every position in this note is in um from
that corner. There is no ring. The partitions stand flush with the west,
north and east edges, and the top's own logic and register files fill a
strip along the south edge.

.. list-table:: Partitions in the block (run 011)
   :header-rows: 1

   * - instance
     - lower-left corner (um)
     - orientation
   * - ``u_part0``
     - 0, 72.63
     - R0
   * - ``u_part1``
     - 170.264, 72.63
     - MY
   * - ``u_part2``
     - 0, 144.72
     - R0
   * - ``u_part3``
     - 170.264, 144.72
     - MY

Each partition is 160 x 61.83 um.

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
outline to the base revision's (run 011).

.. include:: ports_bpu_top.rst

The partition is handed over at its own level too. Its pins lie on its
south edge, in its own frame. The east copies are mirrored, so a pin at x
in this table lies at 330.264 - x on the die.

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
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 4000
     - 4000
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
the partitions (run 011).

.. list-table:: Margins at the slow corner (setup) and the fast corner (hold), run 011
   :header-rows: 1

   * - paths
     - base (ps)
     - final (ps)
   * - setup, the top's own paths (sign-off)
     - +33.0
     - +59.7
   * - hold, the top's own paths (sign-off)
     - +11.9
     - +12.1
   * - setup, flat through the partitions
     - +25.1
     - +47.7
   * - hold, flat through the partitions
     - +10.9
     - +11.4

The worst flat paths start at the branch unit's inputs, on their 640 ps
budget: ``fl_valid`` to the top's block ID counter in the base revision,
and ``upd_valid`` to the update read pointer in the final.

Clock
-----

``clk`` enters on M7 at the north edge at x = 322.384 um, about 8 um from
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
     - 377.7
     - 385.9
     - 595
     - 011
   * - skew over all of them
     - 71.2
     - 77.4
     - 100
     - 011
   * - mean arrival at the top's registers, midway between early and late
     - 328.0
     - 326.5
     -
     - 011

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
revisions (run 011): 768 flops in each partition chain, 2,285 in the top's
``clk`` chain and 3 in its ``cfg_clk`` chain in the base revision, and
973 flops in each partition chain with the same two top chains in the final. The check is described in the Erice-BPU
checks beyond sign-off, section Scan shift.

Power
-----

The block has one supply pair. Its supply pins are the top's M7 straps,
which run the whole height of the die. They cross the partitions and drop
vias onto the partitions' own M6 supply pins, so every partition is fed
from above along its whole width.

.. list-table:: Supply pins (run 011)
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
     - centre x = 5.198 + 5.321k, k = 0 to 61
   * - ``bpu_top``
     - VDD
     - M7, vertical
     - 0.544
     - centre x = 5.814 + 5.321k, k = 0 to 60
   * - ``bpu_part``
     - VSS
     - M6, horizontal, x = 0.54 to 159.408
     - 0.416
     - lower edge y = 0.845 + 10.8k, k = 0 to 5
   * - ``bpu_part``
     - VDD
     - M6, horizontal, x = 0.54 to 159.408
     - 0.416
     - lower edge y = 1.357 + 10.8k, k = 0 to 5

The top's straps stand in VDD and VSS pairs, and the gap of one pair lies on
the centre line of each partition column (x = 80 and 250.264), so that
every partition's M6 pins are fed 0.308 um either side of that line.

The partitions' places are in their own frame. The static IR-drop limit is
3% per rail (21 mV at 0.7 V) from the block's M7 pins to its cells, so the
core's grid down to those pins counts outside it. The specification shares
it out as 1.5% at the top and 1.5% inside each partition, because the two
drops add (the Erice-BPU floorplan, section Power grid). All drop
figures are estimates.

.. list-table:: Static drop per rail, run 011
   :header-rows: 1

   * - where
     - share
     - base
     - final
   * - the top, worst node, VDD / VSS (sign-off, at the partitions)
     - 1.5%
     - 1.24% / 1.22%
     - 1.25% / 1.23%
   * - the top's register files (sign-off)
     - 1.5%
     - 0.89%
     - 0.89%
   * - the partitions' M6 pins, current spread along them (own check)
     - 1.5%
     - 0.256%
     - 0.257%
   * - inside each partition, from its M6 pins (sign-off)
     - 1.5%
     - 1.14%
     - 1.16%
   * - the partitions' cells, from the M7 pins (own check)
     - 3%
     - 1.394%
     - 1.416%

Sign-off places each partition's whole current at the partition's centre
line on each M6 stripe, and the top's straps stand in pairs astride that
line, so its worst node at the top lies there. Our own check spreads the
current along the stripes and adds the partition's own drop, which bounds
the drop at the partition's cells from above.

On the sign-off bench's sustained workload, one block per cycle at the
typical corner, the block draws 343.7 mW in the base revision and
345.3 mW in the final (run 011). Each partition's share is 76.5 mW
and 77.0 mW. Most of it is the register files, so these figures are
estimates.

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

Run 011 built the views of both revisions and read each back once in a
fresh session. The LEF and slow Liberty of each level were linked in a
one-instance wrapper under a core-level SDC, and the routed netlists were
timed with their slow SPEF against the sign-off figure of the same run:

.. list-table:: Read-back, run 011
   :header-rows: 1

   * - view
     - base
     - final
   * - ``bpu_part`` LEF and slow Liberty in a wrapper
     - passes: 315 pins, setup +126.9 ps, hold +76.5 ps
     - passes: 315 pins, setup +119.5 ps, hold +73.4 ps
   * - ``bpu_top`` LEF and slow Liberty in a wrapper
     - passes: 273 pins, setup +137.4 ps, hold +50.2 ps
     - passes: 273 pins, setup +164.2 ps, hold +60.5 ps
   * - ``bpu_part`` netlist and slow SPEF, setup against sign-off
     - +22.3 ps against +21.2 ps
     - +9.5 ps against +11.7 ps
   * - ``bpu_top`` netlist, four partitions and slow SPEF, setup against
       sign-off
     - +28.2 ps against +33.0 ps
     - +60.0 ps against +59.7 ps

Not read back: the GDS, which the sign-off command's DRC and LVS read, the
typical and fast Liberty and SPEF, and the shift-mode SDC. The sign-off
command extracts the same parasitics at every corner in ASAP7, so the three
SPEF files of a level are equal. The timing views leave out path exceptions
given with ``-through`` or ``-to``, so they can be tighter than the block.
