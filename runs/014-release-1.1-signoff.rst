Run 014: sign-off in the release 1.1 outline
============================================

``make -j 2 signoff`` built every level of both revisions from an empty
build folder on commit ``87101e1``, in the outline of release 1.1
(partitions of 146.9 x 67.23 um, a die of 303.912 x 190.08 um), ran the
sign-off command's whole run on each with ``--record``, the project's own
checks and the hand-off views. The flow is that of run 013's variant D.
Later commits change documents, run records and one own check (below).

.. image:: images/014-bpu_top-final-routed.png
   :width: 100%

The final revision's top, routed, with the partitions as abstracts. The
partition is in ``images/014-bpu_part-final-routed.png``: the table row
along the north edge, aligned east, and the checkpoint pair at the logic
band's southwest corner.

Verdicts
--------

The run started at 22:39 and ended at 00:20, with the base revision's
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
     - mutants, 436 s
   * - ``bpu_top-base``
     - ``SIGNOFF PASS``
     - 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     - drc, 2,047 s
   * - ``bpu_part-final``
     - ``SIGNOFF PASS``
     - 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     - mutants, 569 s
   * - ``bpu_top-final``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: antenna, rebuilt, faults, record
     - drc, 2,118 s

Excerpt of the final revision's top::

    PASS  frozen       3 of 3 items passed, 167 s
    PASS  slack        42 of 42 items passed, 303 s
    PASS  ir           2 of 2 items passed, 1019 s
    PASS  drc          3 of 3 items passed, 2118 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bpu_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals item holds the die to both the specification's 68,220 um2 and
the top configuration's 58,000 um2::

    die_area_um2 | 57768 (at most 68220)
    die_area_um2 | 57768 (at most 58000)

The project's own checks passed on both revisions: flat timing in both
modes at both corners, scan shift through every chain, the four-state
start, the targets, the floorplan and the partition pin drop. The hand-off
views of both levels built and read back.

Layout
------

Global routing had no overflow on any level, at 12.8% / 15.0% of the
partition's resources and 12.5% of the top's. Every detailed route and
every ECO round ended with no violation.

.. list-table:: ECO round, worst slack on the sign-off parasitics before and on the flow's extraction after (ps)
   :header-rows: 1

   * - level
     - setup before / after
     - hold before / after
     - changes
   * - ``bpu_part-base``
     - +22.6 / +22.0
     - +3.4 / +12.1
     - 90 cells added, 5 resized, 1 moved, 189 nets rerouted
   * - ``bpu_part-final``
     - +17.3 / +17.2
     - +3.9 / +12.0
     - 153 added, 9 resized, 5 moved, 322 nets
   * - ``bpu_top-base``
     - +17.1 / +11.1
     - +7.5 / +10.9
     - 65 added, 42 resized, 1 moved, 178 nets
   * - ``bpu_top-final``
     - +29.4 / +31.5
     - +10.7 / +12.0
     - 78 added, 42 resized, 184 nets

The base top's round took 6 ps of setup while it repaired hold, and left
hold at +10.9 ps, under its 12 ps margin, because its 10 ps setup margin
stops the hold repair there.

Figures
-------

.. list-table:: Sign-off figures (``runs/signoff.csv``) and own checks
   :header-rows: 1

   * - figure
     - ``bpu_part`` base / final
     - ``bpu_top`` base / final
   * - setup slack, slow corner (ps)
     - +20.7 / +22.9
     - +11.1 / +23.0
   * - hold slack, fast corner (ps)
     - +11.7 / +9.6
     - +12.1 / +12.2
   * - static drop, worst rail
     - 0.98% / 1.10%
     - 1.00% / 1.01%
   * - power on the workload, typical (mW, estimate)
     - 76.3 / 77.0
     - 343.2 / 346.1
   * - die (um2)
     - 9,876.1
     - 57,767.6
   * - utilization of the core (targets check)
     - 51.13% / 55.05%
     - strip 35.94% / 36.53%
   * - placed cells
     - 10,438 / 13,013
     - 27,428 / 28,827
   * - wire length (um)
     - 95,098 / 111,128
     - 302,786 / 303,277
   * - flat setup, slow corner (ps)
     -
     - +11.2 / +18.7
   * - flat hold, fast corner (ps)
     -
     - +10.9 / +12.0
   * - flat insertion delay / skew (ps)
     -
     - 370.8 / 73.9, 389.8 / 67.3
   * - SLVT share of the die's cells
     -
     - 17.5% / 20.9%

Partition pin drop
------------------

The partition pin drop check read 1.256% (base) and 1.267% (final) at the
partitions' pins in this run, against 0.256% in release 1.0, though the
sign-off command's drop at the top fell from 1.24% to 1.00%. The
partition now has a third, short M6 pin on each net, 11 um over the
checkpoint pair, where the register files' own grid reaches M6. The script
gave every pin an equal share of the partition's current, so that stub
carried a full stripe's 14 mA into a few via arrays. It now shares the
current by length, and the same layouts read 0.108% and 0.109% at the pins,
1.091% and 1.214% at the cells (``make check-ir-REV``, run again on this
run's build). Its fault, each partition drawing ten times its power, then
passed at 1.08%, so the fault now draws twenty times, and fails.

Not run
-------

``make check-faults`` is not part of ``make signoff``. It was run on this
build afterwards, and every one of its 17 faults failed its check as it
must, among them the new one with the checkpoint pair raised 1 um::

    FAIL  checkpoint pair at the logic band's southwest corner (2.540, 1.584)
    FAIL bpu_part-base.utilization_pct  54.38% of the core in cells, taps and macros (55.0% +- 0.5)

The GDS of the register files is empty, so DRC and LVS see them as their
LEF pins only, as in release 1.0.
