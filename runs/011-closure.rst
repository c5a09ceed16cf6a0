Run 011: closure in the 55% outline
===================================

This run closes the design. The partition outline was sized in whole rows
for 55% in the final revision, the top's M7 grid was laid out from the
placed partitions, the register files' clock lead and the top's register
aim were set for the skew limit and the flat margins, a scripted ECO round
runs on the routed database of every level, and the final revision is held
to the base revision's outline, pins and macro placement. ``make -j 2
signoff`` then built every level of both revisions from an empty build
folder on commit ``4ebf0ac``, ran the sign-off command's whole run on each
with ``--record``, the project's own checks and the hand-off views. Later
commits change documents, the CI's equivalence step and the pending list
only.

.. image:: images/011-bpu_top-final-routed.png
   :width: 100%

The final revision's top, routed, with the partitions as abstracts. The
partition is in ``images/011-bpu_part-final-routed.png``.

Verdicts
--------

The run started at 15:16 and ended at 16:58, with the base revision's
layouts on seven cores and the final revision's on seven others, and the
four whole sign-off runs one after the other at ``-j 6``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - time of its longest check
   * - ``bpu_part-base``
     - ``SIGNOFF PASS``
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
       record
     - mutants, 401 s
   * - ``bpu_top-base``
     - ``SIGNOFF PASS``
     - 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     - drc, 2,189 s
   * - ``bpu_part-final``
     - ``SIGNOFF PASS``
     - 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     - mutants, 483 s
   * - ``bpu_top-final``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: antenna, rebuilt, faults, record
     - drc, 2,318 s

``record`` is not applicable because the run wrote ``runs/signoff.csv``
(``--record``). The project's own checks passed on both revisions (flat
timing in both modes at both corners, scan shift, the four-state start,
the targets, the floorplan and the partition pin drop), and so did the
hand-off views' read-back. Excerpt of the final revision's top::

    PASS  frozen       3 of 3 items passed, 172 s
    PASS  slack        42 of 42 items passed, 449 s
    PASS  ir           2 of 2 items passed, 1045 s
            note: nothing fails under the pending row bpu_top:ir in signoff 1.6d: remove the row if its fault is mended
    PASS  drc          3 of 3 items passed, 2318 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS bpu_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record

Partition outline
-----------------

Run 006 set the partition at 160 x 61 um, with the register files on a
2.16 um grid, where rows and M4 tracks meet. The core then moved in steps of
eight rows, and the final revision sat at 56.1%, inside the targets check's
two points but not at 55%. The register files now stand on the M4 track
pitch, a keep-out below the core's top edge, so the core can end on any
row. One row of 158.868 um is 42.9 um2, about 0.45 points.

.. list-table:: Routed utilization of the partition (cells, taps and register files over the core)
   :header-rows: 1

   * - core
     - base
     - final
   * - 220 rows, 160 x 61 um (run 010)
     - 52.3%
     - 56.1%
   * - 224 rows, 160 x 61.56 um (trial)
     - 51.6%
     - 55.0% (estimate)
   * - 225 rows, 160 x 61.83 um (this run)
     - 51.3%
     - 54.8%

At 224 rows the base revision sat 0.56 points above its 51%, so the
partition has 225 rows. The die keeps 330.264 x 206.55 um, and the strip
gives up 1.89 um (72.63 um, against its least 44.5). The partition die is
9,892.8 um2 against the goal of 10,050. The targets check now holds 55% and
51% to half a point, and the floorplan check holds the placed layout to
54% and 50% (placement is 1.0 and 1.1 points below routing here). Each was
seen to fail on a core three rows taller (``make check-faults``)::

    FAIL bpu_part-base.utilization_pct  54.15% of the core in cells, taps and macros (55.0% +- 0.5)
    FAIL  utilization 53.1% against 54.0% +- 0.5

Both would have passed at the old two points.

Static drop at the top
----------------------

The sign-off command places each partition's whole current at the
partition's centre line on each M6 supply stripe. Two grids had missed the
top's 1.5% on that model. This run places the grid from the floorplan:
``flow/top/straps.tcl`` finds the two partition columns' centre lines (80
and 250.264 um), and sets VDD and VSS M7 straps in pairs at the least
spacing of wide M7 (0.072 um), with the gap of a pair on the west line and
a pitch of 170.264 / 32 = 5.321 um, so the east line falls 8 nm off a gap.
Every copy, R0 and mirrored alike, now has a VDD and a VSS via array 0.308
um either side of its centre line on every stripe. Inside the partition the
M6 stripes went from 0.288 to 0.416 um. At 0.544 um, the widest that the
layer allows, the router left 46 violations at the register file pins under
the stripes::

    [WARNING DRT-9910] 46 violations are left after 19 rounds; this call does not close the route.

A first version took the grid's offset for a strap's edge, but the grid
puts a strap's centre line there. The VDD strap then lay over the centre
line and the VSS strap 0.58 um from it, which the pdn log and the DEF
showed before any drop was run. The run here has the gap on the line.

.. list-table:: Sign-off ``ir`` at the top, base revision (worst node)
   :header-rows: 1

   * - attempt
     - grid
     - VDD
     - VSS
   * - run 007
     - M7 every 10.8 um
     - 33.7 mV at the partitions
     - 48.9 mV (7.0%)
   * - run 008
     - M7 every 5.4 um, offset chosen by trial
     - 35.1 mV (5.0%)
     - 34.2 mV (4.9%)
   * - this run
     - M7 pairs astride the partitions' centre lines, M6 stripes 0.416 um
     - 8.7 mV (1.24%) at the R0 partitions
     - 8.6 mV (1.22%) at the mirrored partitions

In ``ir/VDD.current.csv`` of run 010 the 18.2 mA of a stripe at
``u_part0``'s centre line split 10.3 / 7.8 mA between straps 2.29 and
3.11 um away, 31 mV along M6 alone. Now a VDD and a VSS via array stand 0.308 um either side of the line, on
a wider stripe, and the worst node lies 8.7 mV down. The final revision
reads 1.25% and 1.23%. The top's register files drop 6.2 mV (0.89%), its
cells 3.4 mV (0.48%). The ``ir`` item passes on
both tops, so the 'tool:' row is gone from ``signoff/pending``. The
partition pin drop check stays as a check of our own, with the current
spread along the stripes.

Clock balance
-------------

Run 010's flat skew of 90 / 89 ps was not the top's registers against the
partitions' registers: the earliest sink was a register file inside a
partition. The partition's tree stage hangs each register file on the
branch that clocks it 25 ps ahead of the registers' mean at the fast
corner, which came out at 45 to 75 ps at the slow corner. The lead is useful
skew: it saves hold padding on about 1,700 register file inputs per
partition, and the read paths to the match outputs had 59 ps of setup slack
to give. Three versions were tried at the partition:

#. A lead of 12 ps at the fast corner on the same branch choice. The
   register files then hung on leaf nets of the register tree, whose
   registers their input load made up to 35 ps later, and the registers'
   spread at the slow corner went from 17 to 43 ps.
#. The same with only inner branches of the tree allowed. Those were so
   late that the register files came after the registers' mean, and the
   spread went to 72 ps.
#. The fast-corner aim as before, then at global route each register file
   delayed behind BUFx4 buffers of its own until it leads the registers'
   mean by 35 ps at the slow corner, on the global routes. This one was
   kept (``macro_clock_lead_slow``); at 45 ps the flat skew was 74 / 78 ps.

The top's registers were aimed at the middle between the partitions'
register files and registers, which clocked them about 55 ps before the
partitions' registers in flat timing. The port budgets are measured from
the registers' mean arrival, which is mostly the partitions', so the input
paths from the branch unit kept only 8 ps (``fl_id`` to the block ID
counter). The top now aims its registers at the partitions' registers'
mean, from the partition's clock report.

.. list-table:: Clock and flat timing at the slow corner (setup) and the fast corner (hold)
   :header-rows: 1

   * - figure
     - run 010, base / final
     - this run, base / final
   * - register files behind the partition's pin, earliest (ps)
     - 125 / 126
     - 146.5 / 151.3
   * - registers behind the partition's pin, latest (ps)
     - 203 / 204
     - 205.8 / 214.3
   * - flat skew (ps), limit 100
     - 90.2 / 89.0
     - 71.2 / 77.4
   * - flat insertion delay (ps), limit 595
     - 372.4 / 374.8
     - 377.7 / 385.9
   * - flat setup (ps)
     - +28.9 / +8.2
     - +25.1 / +47.7
   * - flat hold at FF (ps)
     - +5.5 / +4.6
     - +10.9 / +11.4

The final revision's skew is 22.6 ps under the limit, 2.4 ps short of the
25 ps we aimed at, and the base revision's 28.8 ps. The base revision's
flat setup margin is again a flush input path (``fl_valid``) to the top's
block ID counter, now 25.1 ps: its top needed no delay buffer at the root, and its
registers stayed 5 ps ahead of the aim before routing. The final
revision's worst flat path is now ``upd_valid`` to ``u_update.read_id`` at
+47.7 ps.

ECO round
---------

Fill is now stage ``11_fill``. The sign-off command extracts that layout at
each corner (``--only parasitics``), and ``flow/part/eco.tcl`` and
``flow/top/eco.tcl`` read those parasitics, repair setup to 10 ps and hold
to 12 ps, legalise only new and resized cells, take up the wires of every
net whose pins changed or whose cells moved, route them again, fill, and
end on the stage checks. They write ``final.*`` and
``reports/final.changes.rpt``. The first version let setup repair recover
area on the routed layout. It shrank 235 cells of the base partition while
it tried one endpoint, and the new wires took the partition from +11.7 to
+4.2 ps. Shrinking, cloning and pin swaps are now off in the ECO round.

.. list-table:: ECO round, worst slack on the sign-off parasitics before and on the flow's extraction after (ps)
   :header-rows: 1

   * - level
     - setup before / after
     - hold before / after
     - changes
   * - ``bpu_part-base``
     - +10.3 / +11.7
     - +5.1 / +11.8
     - 165 cells added, 1 resized, 1 moved, 331 nets rerouted
   * - ``bpu_part-final``
     - +9.5 / +10.0
     - +5.0 / +12.0
     - 230 added, 9 resized, 6 moved, 482 nets
   * - ``bpu_top-base``
     - +32.7 / +31.0
     - +8.5 / +10.9
     - 55 added, 11 resized, 1 moved, 121 nets
   * - ``bpu_top-final``
     - +63.6 / +59.5
     - +8.0 / +11.4
     - 83 added, 8 resized, 173 nets

Every ECO round routed with no violation. Flat hold at the fast corner went
from +4.6 to +11.4 ps in the final revision.

Same outlines for both revisions
--------------------------------

The final revision's floorplan now takes the base revision's pins from the
pin file that the base floorplan writes (``flow/common/pins.tcl``), at both
levels. Its register files, partitions and top macros are placed by the
same script from the same outline, so they match by construction, and the
floorplan check compares them with the base revision's placed DEF. The
sign-off configuration of the final revision holds pins, pin order and
outline to the base revision's routed DEF (``[frozen]`` in
``signoff/revisions/*-final.toml``). The base revision cannot be its own
start (``error run: frozen.start is the final layout itself`` in the first
try of this run), so its file names no frozen table. Each check was seen to
fail once::

    FAIL  frozen       2 of 3 items passed, 47 s
          fail pins: 1 changes: s2_end[0] (was M5 134.784 0.0 134.808 0.084, is M5 134.88 0.0 134.904 0.084)
    FAIL  macros placed as in the reference (12 there, 1 moved: {g_table[2].u_table.g_way[1].u_sram.u_macro})

The first is the partition's frozen check on a copy of the final
revision's routed DEF with one pin moved 96 nm, the second the floorplan
check on a copy of its placed DEF with one register file moved 48 nm
(``make check-faults``).

Target names
------------

``ci-eqcheck`` and ``part-eqcheck-REV`` are now ``ci-equivalence`` and
``part-equivalence-REV``, and the check's folder is ``equivalence``. The
first CI run after the rename failed there, because the netlist script in
``tools/`` still wrote into the old folder; commit ``ca54a94`` mended it,
and CI then passed in 17.7 minutes on a shared machine.

Figures
-------

.. list-table:: Sign-off figures (``runs/signoff.csv``)
   :header-rows: 1

   * - figure
     - ``bpu_part`` base / final
     - ``bpu_top`` base / final
   * - setup slack, slow corner (ps)
     - +21.2 / +11.7
     - +33.0 / +59.7
   * - hold slack, fast corner (ps)
     - +10.1 / +10.3
     - +11.9 / +12.1
   * - static drop, worst rail
     - 1.14% / 1.16%
     - 1.24% / 1.25%
   * - power on the workload, typical (mW, estimate)
     - 76.5 / 77.0
     - 343.7 / 345.3
   * - die (um2)
     - 9,892.8
     - 68,216.0
   * - utilization of the core
     - 51.3% / 54.9%
     -
   * - placed cells
     - 10,793 / 13,071
     - 26,954 / 27,411
   * - mutants caught, all / control
     - 90% / 80%, 93% / 80%
     - 93% / 100%, 93% / 100%

SLVT is 17.3% / 18.8% of the die's 70,126 / 79,695 cells. The scan chains
are 768 flops in each partition chain of the base revision and 973 in the
final, and 2,285 and 3 in the top's own chains.

Not run or open
---------------

* The final revision's flat skew is 77.4 ps, 2.6 ps more than the 75 ps
  that would leave 25 ps of room under the limit.
* The mutant survivors are those traced in run 010, in the same numbers.
* The frozen check was seen to fail on a moved pin of the partition only;
  the top's was not planted. The floorplan check's macro comparison and its
  half-point utilization were seen to fail in ``make check-faults``.
* Power and drop rest on the register files' typical-only views, and are
  estimates.
* The top's register aim was read from the partition's clock report at the
  slow corner only; hold at the fast corner is left to the repairs.
