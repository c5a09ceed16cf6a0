Run 017: sign-off with spare cells
==================================

``make -j 2 signoff`` built every level of both revisions from an empty
build folder on commit ``4ca6c2c``, in the outline of release 1.1 with the
spare cells of release 1.2, ran the sign-off command's whole run on each
with ``--record``, the project's own checks and the hand-off views. The
flow is that of run 016's variant G. Later commits change tool notes,
documents, run records and one planted fault (below).

.. image:: images/017-bpu_top-final-routed.png
   :width: 100%

The final revision's top, routed, with the partitions as abstracts. The
small groups in the strip's empty west and east ends are spare cells. The
partition is in ``images/017-bpu_part-final-routed.png``: its band groups
stand in one row across the logic band, those at its east end in rows that
hold no other logic, and one group stands in each compare channel.

Verdicts
--------

The run started at 03:59 and ended at 05:32, with the base revision's
layouts on seven cores and the final revision's on seven others, and the
four whole sign-off runs one after the other at ``-j 6``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - ``bpu_part-base``
     - ``SIGNOFF PASS``
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
       record
   * - ``bpu_top-base``
     - ``SIGNOFF PASS``
     - 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``bpu_part-final``
     - ``SIGNOFF PASS``
     - 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   * - ``bpu_top-final``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: antenna, rebuilt, faults, record

No check of the sign-off command objected to the spare cells: structure,
equivalence with the synthesised netlist, the RTL match, constraints,
clocks, electrical limits and gate simulation all passed with them, and
no ``[[allow]]`` or pending row was needed. Excerpt of the final
revision's top::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 119 s
    PASS  slack        42 of 42 items passed, 286 s
    PASS  ir           2 of 2 items passed, 834 s
    PASS  mutants      2 of 2 items passed, 1838 s
    PASS  drc          3 of 3 items passed, 1989 s
    SIGNOFF PASS bpu_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks passed on both revisions: flat timing in both
modes at both corners, scan shift through every chain, the four-state
start, the targets, the floorplan, the partition pin drop and the spare
report. The hand-off views of both levels built and read back.

Spare report
------------

Excerpt of ``make check-spares-final`` on this run's layouts::

    PASS bpu_part-final.spare_plan  221 spares where the spare stage placed them, none moved, resized or removed
    PASS bpu_part-final.spare_kinds  14 of 14 planned kinds, 221 spare cells
    PASS bpu_part-final.spare_regions  every spare in band, channel, none under a keep-out
    PASS bpu_part-final.spare_ties  429 inputs tied through the groups' tie cells, 26 flop clock pins on clk
    PASS bpu_part-final.spare_loads  no spare output drives a load beyond its group's tied inputs
    note bpu_part-final.spare_share  221 of 13461 cells (1.64%), 26.7 of 1995.4 um2 of cells (1.34%)
    note bpu_part-final.spare_reach  every logic cell within 25.0 um (Manhattan, centre to centre) of a spare of each kind; farthest: output2096 from a XNOR2x2
    PASS bpu_top-final.spare_plan  396 spares where the spare stage placed them, none moved, resized or removed
    PASS bpu_top-final.spare_kinds  15 of 15 planned kinds, 396 spare cells
    PASS bpu_top-final.spare_regions  every spare in strip, none under a keep-out
    PASS bpu_top-final.spare_ties  792 inputs tied through the groups' tie cells, 66 flop clock pins on clk
    PASS bpu_top-final.spare_loads  no spare output drives a load beyond its group's tied inputs
    note bpu_top-final.spare_share  396 of 28688 cells (1.38%), 53.6 of 3594.6 um2 of cells (1.49%)
    note bpu_top-final.spare_reach  every logic cell within 25.6 um (Manhattan, centre to centre) of a spare of each kind; farthest: input9629 from a TIEHIx1

The partition's report by kind and region, and the reach of each kind
(``build/work/checks/final/spares/bpu_part.rpt``)::

    kind            cells     band  channel
    SDFHx1             26       16       10
    AO22x1             13        8        5
    XOR2x2             13        8        5
    XNOR2x2            13        8        5
    OA21x2             13        8        5
    AND2x2             26       16       10
    OR2x2              13        8        5
    NAND2x1            13        8        5
    NOR2x1             13        8        5
    AO21x1             13        8        5
    BUFx2              13        8        5
    INVx1              26       16       10
    TIELOx1            13        8        5
    TIEHIx1            13        8        5
    kind               reach_um  farthest logic cell
    SDFHx1                 24.5  input1970
    AO22x1                 24.9  input2062
    XOR2x2                 24.9  input1915
    XNOR2x2                25.0  output2096
    OA21x2                 24.5  output2128
    AND2x2                 24.6  output2128
    OR2x2                  24.9  input2034
    NAND2x1                24.5  _12325_
    NOR2x1                 24.7  output2125
    AO21x1                 25.0  output2125
    BUFx2                  24.5  _20802_
    INVx1                  24.4  _20802_
    TIELOx1                25.0  output2125
    TIEHIx1                24.6  _20802_

At the top each kind has 22 cells (44 of SDFHx1, AND2x2 and INVx1), all in
the strip, and every kind reaches every cell within 25.6 um.

Layout
------

Global routing had no overflow on any level, at 12.9% / 15.1% of the
partition's resources and 12.4% of the top's. Every detailed route and
every ECO round ended with no violation.

.. list-table:: ECO round, worst slack on the sign-off parasitics before and on the flow's extraction after (ps)
   :header-rows: 1

   * - level
     - setup before / after
     - hold before / after
     - changes
   * - ``bpu_part-base``
     - +15.9 / +14.9
     - +5.3 / +12.0
     - 135 cells added, 270 nets rerouted
   * - ``bpu_part-final``
     - +19.6 / +20.3
     - +4.8 / +11.6
     - 159 added, 18 resized, 10 moved, 354 nets
   * - ``bpu_top-base``
     - +58.8 / +64.6
     - +8.4 / +10.8
     - 20 added, 3 resized, 1 moved, 46 nets
   * - ``bpu_top-final``
     - +48.9 / +50.7
     - +9.3 / +11.5
     - 26 added, 3 resized, 2 moved, 58 nets

Neither top round repaired design rules, since no limit was broken before
it. No spare cell was resized, moved or removed by any stage after the
spare stage, as the spare report's plan item shows.

Figures
-------

.. list-table:: Sign-off figures (``runs/signoff.csv``) and own checks
   :header-rows: 1

   * - figure
     - ``bpu_part`` base / final
     - ``bpu_top`` base / final
   * - setup slack, slow corner (ps)
     - +22.7 / +16.9
     - +62.8 / +47.8
   * - hold slack, fast corner (ps)
     - +8.9 / +12.0
     - +12.1 / +12.1
   * - static drop, worst rail
     - 0.97% / 1.08%
     - 1.00% / 1.01%
   * - power on the workload, typical (mW, estimate)
     - 76.5 / 77.1
     - 344.2 / 346.6
   * - utilization of the core (targets check)
     - 51.49% / 55.49%
     - strip 36.86% / 36.76%
   * - placed cells, spare cells included
     - 10,710 / 13,461
     - 29,153 / 28,688
   * - wire length (um)
     - 95,841 / 111,989
     - 301,413 / 301,550
   * - flat setup, slow corner (ps)
     -
     - +60.2 / +59.7
   * - flat hold, fast corner (ps)
     -
     - +10.8 / +11.5
   * - flat insertion delay / skew (ps)
     -
     - 375.8 / 68.5, 398.1 / 81.0
   * - SLVT share of the die's cells
     -
     - 21.0% / 23.0%

The partition's LEF keeps release 1.1's pins: its size and every signal
and supply pin shape equal those of run 014's views, compared pin by pin.
The top's pins keep their edges and layers, but 214 of 273 moved along
their edge (1.2 um on average, 12.5 um at most), because the pin placer
worked on a top netlist synthesised against the partition's new timing
views.

Not run
-------

``make check-faults`` is not part of ``make signoff``. It was run on this
build afterwards, and every one of its 21 faults failed its check as it
must, among them the four new spare faults::

    fails as it must: bpu_part-final.spare_kinds
    fails as it must: bpu_part-final.spare_ties
    fails as it must: bpu_part-final.spare_loads
    fails as it must: bpu_part-final.spare_plan

The utilization faults first passed: the final partition's core three rows
taller read 54.82%, within 55% +- 0.5, since the spare cells had raised the
utilization it starts from. The faults now add six rows, and read 54.16%
(targets) and 53.0% against 54% (floorplan).

The GDS of the register files is empty, so DRC and LVS see them as their
LEF pins only, as in releases 1.0 and 1.1.
