Erice-BPU checks beyond sign-off
================================

The sign-off command judges each level on its own. The top is timed with the
partitions as Liberty views, so no path inside a partition is timed there,
and its clock figures count only the top's own registers. It does not trace
scan chains, and it measures neither the start from unknown state nor the
floorplan targets of the whole die. Its static drop at the top takes each
partition's whole current at one point of every supply pin, so we also
spread that current along the pins (see Partition pin drop). We cover these
with six checks of our own, and a seventh reports the spare cells that a
later change in metal will use (see Spare report). Each reads what the
flows left in ``build/`` and rebuilds nothing.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - scripts and benches
     - judges
   * - flat timing
     - ``check-flat-REV``
     - ``scripts/flat_timing.tcl``
     - setup and hold across both levels, at the slow and the fast corner,
       in both modes
   * - scan shift
     - ``check-scan-REV``
     - ``scripts/scan_netlist.tcl``, ``tests/scan_shift_tb.sv``
     - every chain of each level shifts a pattern through
   * - four-state start
     - ``check-xprop-REV``
     - ``tests/xprop_tb.sv``, ``tests/xprop_icg.sv``
     - no unknown control output, hit or end slot after reset
   * - targets
     - ``check-targets-REV``
     - ``scripts/check_targets.tcl``
     - SLVT share, utilization, channels, outline, pin edges, clock
       insertion and skew
   * - floorplan
     - ``check-floorplan-REV``
     - ``scripts/check_floorplan.tcl``
     - the placed partition: layers, pins, macro row, keep-outs,
       utilization and scan chains, and the final revision's register files
       against the base revision's
   * - partition pin drop
     - ``check-ir-REV``
     - ``scripts/partition_pin_drop.py``
     - static drop from the top's M7 straps to the partitions' M6 supply
       pins, and with the partition's own drop added
   * - spare report
     - ``check-spares-REV``
     - ``scripts/check_spares.tcl``
     - each routed level's spare cells: kinds, plan, regions, ties and
       loads, their share and their reach

REV is ``base`` or ``final``. ``checks-REV`` runs all seven and goes on past
a failure. A change in metal on the released top has checks of its own, in
section Changes in metal. ``check-faults`` plants a fault for each check in
scratch copies under ``build/work/checks/faults`` and passes only when every
check fails on its fault with the item that the fault broke, and
``check-faults-eco`` does the same for the checks of the changes in metal.
The command lines are in ``tools/checks.mk`` and ``tools/eco.mk``.

Sources and results
-------------------

By default a check takes the latest layout of each level: ``final.def``,
``final.v`` and ``final.spef`` once the level is routed, else the placed
database. Before the partition is routed, flat timing takes its netlist and
placement parasitics from the views in ``build/bpu_part-REV/abstract``. With
``CHECK_SOURCE=signoff`` every check reads the layout and parasitics of each
level's last whole sign-off run instead (``layout/final.v``,
``layout/final.def`` and ``parasitics/CORNER.spef`` under
``build/signoff/bpu_part-REV`` and ``build/signoff/bpu_top-REV``). A missing
file fails the check.

Every check writes its items into ``results.txt`` files as lines of the form::

    FAIL bpu_top-final.clock_insertion_ps  612.0 ps from clk to u_part3/..., flat at the slow corner (at most 595 ps)

Without the first word, a failing line is the row that the miss takes in
``signoff/pending``, under a key without a colon. Lines that start with
``note`` carry figures that are not judged. A results file that is missing,
empty or holds any other line fails the check.

Flat timing
-----------

The top's netlist is linked with the partition's netlist, and each copy
``u_part0`` to ``u_part3`` gets the partition's parasitics by
``read_spef -path``. Each corner and mode is a session of its own, with the
sign-off SDC (``constraints/bpu_top.sdc`` under ``SIGNOFF_MODE``) and the SS
or FF libraries. ASAP7 has one set of RC rules, so both corners read the same
parasitics. A negative worst setup or hold slack fails. The worst slack of
the paths that end inside each partition is noted, because that is what the
top's own sign-off cannot see.

Clocks stay ideal until the top has a clock tree. A placed top drives all of
its registers and the four partition clock pins from the bare port net, and
propagating that would time a clock net of 2,300 loads. Once the top is
routed, clocks are propagated through the top's tree and each partition's,
and the session at the slow corner in ``func`` also measures the clock: the
late arrival of the rising edge at every register and register file clock
pin, from the ``clk`` port through the partitions.

Scan shift
----------

``scripts/scan_netlist.tcl`` writes each level's netlist from its DEF, the
bench's instance of it (clocks and scan ports to the bench, resets held off,
other inputs low), and the chains traced from each ``scan_in`` port through
buffers and inverters to the scan flops' SI pins and on from QN. At the top,
a chain that enters a partition's ``scan_in`` pin takes that partition's
chain and leaves at its ``scan_out`` pin, so chains 0 to 7 run through the
partitions' netlists and chains 8 and 9 are the top's own ``clk`` and
``cfg_clk`` chains. Every scan flop must lie on exactly one chain.

The bench holds ``scan_en`` high, runs both clocks at 10 ns and shifts a
different pseudo-random stream into every chain, 64 bits longer than the
longest chain. A chain of L flops must give bit m out L edges later, inverted
once for each stage. SDFH has only QN, so each flop inverts, and so does any
inverter on the way. Every bit after the first L must be known and equal.
The cells are the kit's Verilog models, simulated from unknown state without
their timing (``-nospecify``), and the LVT and SLVT cells use copies of the
RVT models under their own names, made in the build folder.

Zero-delay simulation can in principle race where a clock tree's buffers
delay one flop's edge by more steps than the data path to it. The routed
base partition, with its tree, shifted correctly, so we have not needed cell
delays.

Four-state start
----------------

The bench starts ``bpu_top``'s RTL with every register and register file row
unknown, asserts ``rst_n`` and ``cfg_rst_n`` from time 0, releases them after
six cycles, and presents requests every cycle from the release on, updates
once the walk has ended, and a flush every 37 cycles, within the interface
rules. It checks that:

* ``pred_valid``, ``upd_ready`` and ``fl_ready`` are known from the first
  edge, and ``cfg_ack`` from the first ``cfg_clk`` edge;
* no prediction comes before cycle F' + 3, the request of cycle F' gives
  one, and every ``pred_*`` field is known whenever ``pred_valid`` is high.
  F' is the first served cycle as RTL simulation shows it, one cycle before
  the interface specification's F;
* ``upd_ready`` and ``fl_ready`` stay low until cycle F' + 128 and are high
  in it;
* every partition's ``match_hit``, ``prov_hit``, ``alt_hit`` and ``s2_end``
  are known in every cycle from F on, and the details of each hit are known
  where it is set;
* ``cfg_rdata`` is known under ``cfg_ack`` in a read of ``STATUS`` after the
  walk, with ``walk_done`` set;
* no clock gate sees an unknown enable at a rising edge from cycle F on.

The partition ports are checked because the top's choice reads each match
with ``if`` statements, which in four states take an unknown hit as a miss,
and an unknown table would then never reach ``pred_dir``.

The kit's clock gate is replaced by ``tests/xprop_icg.sv``. In four states the
kit's model clocks every register behind an unknown enable, so a register
whose gate enable leaves out the reset still takes its reset value, and
review finding R7 would pass unseen. Our model holds the clock low under an
unknown enable, which is what a gate that happens to power up closed does.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
     - measured on
   * - ``slvt_pct``
     - at most 28% of the cells, at each level
     - every standard cell with a function: no tap, filler, decap, macro or
       partition
   * - ``die_slvt_pct``
     - at most 28% of the cells on the die
     - the top's cells and four times the partition's
   * - ``utilization_pct``
     - final 55% +- 0.5 points, base 51% +- 1 point
     - the partition's cells, taps and macros over its core, fill left out
   * - ``channel_um``
     - every channel between partitions at most 12 um
     - the gaps between the partitions' outlines at the top
   * - ``aspect_ratio``
     - 1.6:1 +- 0.02
     - the die
   * - ``pin_edges``
     - ``req_*`` and ``pred_*`` west, ``upd_*`` and ``fl_*`` south,
       ``cfg_*``, ``scan_*`` and ``cfg_rst_n`` east, ``clk`` and ``rst_n``
       north within 10 um of the east corner
     - every shape of every signal port at the top. A port that no rule
       names fails too.
   * - ``clock_insertion_ps``
     - at most 595 ps
     - the latest clock pin of the flat timing at the slow corner
   * - ``clock_skew_ps``
     - at most 100 ps
     - latest minus earliest clock pin, the same session
   * - ``strip_utilization_pct``
     - none, reported as a note
     - the top's cells, taps and register files over the core below the
       south row of partitions, fill left out

The base revision has the final revision's outline and about 8% less logic
in the partition, so it is held four points lower. The core is whole rows,
and a row moves the utilization by about 0.45 points, so half a point
either way is as tight as the outline can be set (the Erice-BPU floorplan,
section Die). The specification asks for the final revision within half a
point of 55% and the base revision only about four points lower, so the
base is held to a point either way: with the spare cells, which count at
both, it came out at 51.5 and 51.7% in run 016, 3.8 to 4.0 points under the
final. Until the top has a clock tree, both clock items
fail with the plain statement that no tree exists. The routing layers of
both levels are judged by sign-off's routing check (``top_layer`` of each
configuration), so no item here repeats them.

Floorplan
---------

``scripts/check_floorplan.tcl`` holds the placed partition (``7_place.def``)
and the flow's settings to the floorplan and scan targets: the routing
layers and the supply pin layer of the locked limits, every signal pin on
the south edge and on M5 with the clock and loop pins at the east end, the
table row (pairs facing across their channels, in line, fixed and ending at
least 2 um inside the core's east edge), the checkpoint pair (facing across
its channel at the logic band's southwest corner, below the table row's
keep-out, and no pin under it), no cell
in a keep-out, the channels between the ways at most 60% full, the
utilization, and two balanced chains from ``scan_in`` to ``scan_out`` over
every scan flop with a buffered scan enable. CI runs it on the base
revision.

The utilization at placement is held to the routed targets less one point,
50.5% (base) and 54% (final), half a point either way, because the clock
tree, hold repair and the ECO round add about one point after placement
(1.0 and 1.1 points in run 011). The spare cells count from the spare stage
on; the base revision's placed target follows its routed utilization of
run 016 (3.9 points under the final in run 014, and the spares). The SLVT share is only noted here: placement has none of the RVT
clock and hold buffers yet, and the final revision's placed share of 28.3%
falls to about 21% once routed, where the targets check judges it.

For the final revision the check also reads the base revision's placed DEF
(``REFERENCE_DEF``) and fails unless every register file has the same
master, place and orientation there. Its pins and outline are held to the
base revision's by the sign-off command's frozen check, which each
revision's configuration runs against the base revision's routed DEF.

Partition pin drop
------------------

The sign-off command's drop analysis at the top places each partition's
whole current at the partition's centre line on each of its M6 supply
stripes. From there it runs along the stripe to the nearest M7 via array,
so the figure follows where the centre line falls between the straps. With
straps at a fixed pitch that was 6.8 mV on the mirrored copies and 48.9 mV
on the R0 copies for the same grid and current (run 007), and the top's
grid now sets a pair of straps astride every partition's centre line (the
Erice-BPU floorplan, section Power grid). Inside the partition the
current reaches the M6 stripes from its own M5 straps all along their
length.

``scripts/partition_pin_drop.py`` takes that view. It reads the partition's
M6 supply stripes from its LEF, places them by each copy's position and
orientation in the top's DEF, and finds the M6-M7 via arrays of the top's
grid on each stripe. Each stripe carries the partition's current in
proportion to its length, spread evenly along it in 0.5 um steps, and the
via arrays connect
it to the M7 straps, which are ideal sources as in sign-off. M6 takes the
platform's resistance per um of a minimum-width wire scaled to the stripe's
width, and each array the platform's resistance per cut over its cuts. The
partition's power and its own drop from its pins to its cells come from its
last whole sign-off run, at 0.7 V. The specification allows 3% per rail and
shares it out as 1.5% inside a partition and 1.5% at the top, so two items
are judged:

* ``partition_pin_drop_pct``, the worst drop at the pins, which is the top's
  share, at most 1.5%;
* ``partition_cell_drop_pct``, that share plus the partition's own drop, at
  most 3%. It bounds the drop at the partition's cells from above, since the
  two worst points need not coincide.

From release 1.1 each net has a short M6 supply pin over the checkpoint
pair, 11 um long, where the register files' own grid reaches M6. The first
version of the script gave every pin an equal share of the current, which
put a full stripe's current on that stub and read 1.26% at the pins in run
014. By length the same layout reads 0.11%.

The top's own cells and register files stay with the sign-off command's
figures, which place their loads where they are.

Spare report
------------

``scripts/check_spares.tcl`` reads each routed level (``final.def``, the
partition's LEF under the top) by query, finds its spare cells by their
names (``spare_REGION_gNN_KIND_I``), and reads the plan from the level's
layout settings (the mix of a group, the threshold voltage, the ties, the
keep-outs) and from the spare stage's own record of each spare's cell,
place and orientation (``spares.txt`` in the level's build folder). The
Erice-BPU floorplan, section Spare cells, gives the plan. Six items are
judged at each level:

* ``spare_kinds``: every kind of the group is there;
* ``spare_plan``: every spare stands where the spare stage put it, as the
  same cell and orientation, and none was added or removed, so that no later
  stage, the ECO round included, moved, resized or removed one;
* ``spare_cells``: each spare is the cell that its name gives, in the planned
  threshold voltage, and is fixed;
* ``spare_regions``: each spare lies in a logic region (the partition's band
  or a compare channel, the top's strip) and under no keep-out of a
  register file or partition;
* ``spare_ties``: each input of a spare is on a net that a spare tie cell of
  the right level drives alone, and each spare flop's clock pin is on the
  level's clock, driven by the tree;
* ``spare_loads``: no spare output drives anything, but a tie cell's output
  the inputs that it ties.

It notes the spare cells' share of the level's cells and cell area (taps and
fill aside), and for each kind the largest distance (Manhattan, centre to
centre) from any other cell of the level to the nearest spare of that kind,
with the cell that is farthest. A table by kind and region goes into
``build/work/checks/REV/spares/LEVEL.rpt``.

The scan shift and floorplan checks count every scan flop on a chain but the
spare flops, which stay off the chains; this check holds their scan pins
tied.

Changes in metal
----------------

A change in metal such as release 1.3's ``alloc_disable`` or release 1.4's
``port_reset`` changes the top alone, so its checks take the changed top
(``build/bpu_top-ECO-REV``) with the released partitions. ``port_reset`` is
made on ``alloc_disable``'s changed top, so its "before" is that top.
``checks-ECO-REV`` runs them:

.. list-table::
   :header-rows: 1

   * - make target
     - judges
   * - ``check-flat-ECO-REV``
     - flat timing, as ``check-flat-REV``
   * - ``check-slack-ECO-REV``
     - the slack through every pin that the change joins or loads, at the
       level and flat, in both modes, before and after
   * - ``check-scan-ECO-REV``
     - every chain of the changed top, the new flop on the ``clk`` chain
   * - ``check-xprop-ECO-REV``
     - the four-state start of the patched RTL
   * - ``check-targets-ECO-REV``
     - the targets of the changed top, with the released partition's
       figures
   * - ``check-spares-ECO-REV``
     - the spare report, with the spares that the change wired
   * - ``check-floorplan-REV``
     - the released partition's floorplan, which the change leaves alone

The ECO's first step writes the pins that the change joins or loads
(``eco.pins.txt``): the inputs that gain a driver, every load of a net that
the change joins, the scan neighbours' pins and the used spares' own pins.
The slack check reads the worst setup and hold slack through each pin, at
the level on the sign-off command's parasitics (``eco/NAME/slack.tcl`` on the
released and the changed top), and flat (``scripts/flat_timing.tcl`` with
``PIN_LIST``, setup at the slow corner and hold at the fast). The table goes
into ``build/work/checks/ECO-REV/slack.rpt``, and ``scripts/eco_slack.py``
fails a mode and level where a pin ends below 10 ps of setup or 12 ps of
hold, the top's hold margin, unless it had less before the change and has
no less after it.

For the spare report, the ECO's list of used spares (``eco.spares.rpt``)
is given in ``USED_SPARES``. Those spares leave the ties and loads items,
and a seventh item, ``spare_used``, holds that each of them is a spare of
the level and drives logic. The reach of each kind is measured to the
spares that are left. The scan trace takes the used spare flops as scan
flops.
For ``port_reset`` the list holds the spares of both changes
(``eco.spares_all.rpt``).

The bench of a change that mends a fault carries a test that must fail on
the RTL before the change. ``sim-miss-ECO-REV`` builds the change's bench on
its base's RTL and runs each such test, passing only when every one fails
with its message: for ``port_reset``, ``+test=cfg_reset_short`` on release
1.3's RTL with ``register 0x.. read``.

The ECO stage stops on its own where the change cannot be made in metal as
planned: a load of ``writing`` that reaches the allocation flops and other
registers in a way that cannot be gated apart, a net with wires above M4
whose trim would cut above M4 or keep metal on a pin that it lost, a
routing violation that names a net routed anew, a branch that starts on no
point of its net's wiring and meets none of its segments, and a routing
violation that names a branched or trimmed net beyond what the scratch
session reports of every held wire (a short with a pin that it left off the
net, a via's landing pad that reads as too small without its pin). A
branch is written to start on a point that its net's wiring has, so that
the extraction joins it to the net (run 021). A first trim of the final
revision's ``writing`` net, which left three vias and a stub on the trunk
with nothing below them, was stopped so: the sign-off command's routing
check had found the same four minimum-area and one corner-spacing
violations in it.

How each check fails
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
     - caught as
   * - flat timing
     - the core clock cut from 1176 to 900 ps in a copy of the top's SDC
     - ``flat_setup_slow_func_ps`` at -250.9 ps on the base revision (run 011)
   * - scan shift
     - the scan enable of one flop in a copy of the partition's netlist tied
       low
     - ``scan_shift``: 53 bits differ on chain 1, 34 of them unknown
   * - four-state start
     - R7: the history registers' gate enable without the reset
     - ``xprop``: every partition's ``match_hit`` unknown from F + 134
   * - four-state start
     - R4: table lookups not held off during the clearing walk
     - ``xprop``: ``match_hit`` unknown from F + 2
   * - partition pin drop
     - each partition drawing twenty times its power, in a copy of its
       sign-off report
     - ``partition_pin_drop_pct`` on the base revision
   * - targets
     - every RVT cell swapped for its SLVT twin, one request pin moved east,
       ``u_part1`` moved 5 um east, the die 20 um taller, the final
       partition's core six rows taller, and a clock file of 612 ps and
       130 ps
     - every item of both levels, each by its key
   * - floorplan
     - one register file of the final revision's placement 48 nm east
     - the register file placement against the base revision's
   * - floorplan
     - the final revision's placed core six rows taller
     - the utilization, at 53.0% against 54% +- 0.5 (run 017)
   * - floorplan
     - the base revision's checkpoint 0 raised 1.008 um
     - the checkpoint pair's corner
   * - spare report
     - every spare XOR2x2 of the final partition's routed layout made an
       XNOR2x2
     - ``spare_kinds`` (and ``spare_plan``, ``spare_cells``)
   * - spare report
     - one spare AND2x2 input taken off its tie net
     - ``spare_ties``
   * - spare report
     - one spare INVx1 output added to the clock port's net
     - ``spare_loads``
   * - spare report
     - one spare NOR2x1 moved four sites east
     - ``spare_plan``
   * - changed top's spare report
     - one unused spare AND2x2 input of the changed base top taken off its
       tie net
     - ``spare_ties``
   * - changed top's spare report
     - the new flop moved four sites east
     - ``spare_plan``
   * - changed top's spare report
     - an unused spare NAND2x1 added to the list of used spares
     - ``spare_used``
   * - changed top's slack
     - a setup floor of 100,000 ps
     - ``eco_slack_level_func``
   * - ECO routing
     - a short planted in the routing report on a net routed anew
     - the splice stops
