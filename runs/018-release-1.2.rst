Run 018: release 1.2
====================

Release 1.2 is release 1.1's design and outlines with spare cells in both
levels of both revisions, so that a later functional change can be made in
metal alone. The layouts are those of run 017, built from an empty build
folder on commit ``4ca6c2c``. This run ran ``signoff run --release`` on
every level of both revisions on that build, one level at a time at
``-j 11``, each into a folder of its own (``build/release/LEVEL-REV``),
from 05:36 to 06:27.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict under the release bars
   * - ``bpu_part-base``
     - ``SIGNOFF PASS``, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``bpu_part-final``
     - ``SIGNOFF PASS``, 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``bpu_top-base``
     - ``SIGNOFF PASS``, 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``bpu_top-final``
     - ``SIGNOFF PASS``, 31 passed; not applicable: antenna, rebuilt, faults

``--release`` adds the ``record`` check, which compares each level's
figures with ``runs/signoff.csv`` as run 017 recorded them, and allows
nothing on the pending list, which is empty. Excerpt of the final
revision's top::

    PASS  slack        42 of 42 items passed, 151 s
    PASS  frozen       3 of 3 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 549 s
    PASS  ir           2 of 2 items passed, 687 s
    PASS  drc          3 of 3 items passed, 1116 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpu_top-final: 31 passed; not applicable: antenna, rebuilt, faults

Releases 1.1 and 1.2
--------------------

.. list-table:: Before and after (base / final; release 1.1 from runs 014 and 015, release 1.2 from runs 017 and 018)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - die (um), partition (um)
     - 303.912 x 190.08, 146.9 x 67.23
     - the same
   * - cells on the die (targets check)
     - 69,180 / 80,879
     - 71,993 / 82,532
   * - spare cells on the die
     - none
     - 1,280: 221 in each partition, 396 at the top
   * - placed cells, partition / top (sign-off)
     - 10,438 / 13,013; 27,428 / 28,827
     - 10,710 / 13,461; 29,153 / 28,688
   * - partition utilization, spares included
     - 51.13% / 55.05%
     - 51.49% / 55.49%
   * - strip utilization
     - 35.94% / 36.53%
     - 36.86% / 36.76%
   * - partition setup / hold, sign-off (ps)
     - +20.7 / +22.9; +11.7 / +9.6
     - +22.7 / +16.9; +8.9 / +12.0
   * - top setup / hold, sign-off (ps)
     - +11.1 / +23.0; +12.1 / +12.2
     - +62.8 / +47.8; +12.1 / +12.1
   * - flat setup / hold through the partitions (ps)
     - +11.2 / +18.7; +10.9 / +12.0
     - +60.2 / +59.7; +10.8 / +11.5
   * - flat clock insertion / skew (ps)
     - 370.8 / 389.8; 73.9 / 67.3
     - 375.8 / 398.1; 68.5 / 81.0
   * - SLVT share of the die's cells
     - 17.5% / 20.9%
     - 21.0% / 23.0%
   * - power on the workload, typical (mW, estimate)
     - 343.2 / 346.1
     - 344.2 / 346.6, spare cells included
   * - leakage, partition / top (mW, estimate)
     - 1.583 / 1.600; 0.691 / 0.694
     - 1.589 / 1.602; 0.704 / 0.713
   * - the spare cells' own leakage on the die (library, averaged over states)
     - none
     - about 0.09 uW typical, 1.2 uW slow
   * - static drop, partition / top, worst rail (sign-off, estimate)
     - 0.98% / 1.10%; 1.00% / 1.01%
     - 0.97% / 1.08%; 1.00% / 1.01%
   * - static drop at the partitions' cells from the top's pins (own check)
     - 1.091% / 1.214%
     - 1.078% / 1.194%
   * - total wire length, top and four partitions (um)
     - 683,178 / 747,787
     - 684,778 / 749,504

The spare cells cost 0.28 points of the partition's core and 0.39 points
of the strip's; the rest of the change in utilization is the flow's own.
The top's setup margins grew by 52 and 25 ps at sign-off and by 49 and
41 ps flat, from the north partitions' clocks aimed late on the tree's
estimate, the ECO round's design rule repair held to broken limits, and
the top's setup repair to a 20 ps margin (run 016). The final partition
lost 6 ps of setup, and the final revision's flat skew grew by 14 ps, to
19 ps under the limit.

The partition's LEF keeps release 1.1's pins and size. The top keeps its
outline, edges and layers; its pins moved along their edges (the
Erice-BPU integration notes, section Pins).

Where a change in metal starts
------------------------------

The routed and filled databases of run 017, ``build/LEVEL-REV/final.odb``
with their ``final.def`` and the spare plan ``spares.txt``, are release
1.2's base layers. They are rebuilt exactly by ``make -j 2 signoff`` (or
``make layouts-REV``) from an empty build folder on the release commit,
and a change is held to them by the sign-off command's frozen check with
``base_layers`` (the Erice-BPU integration notes, section Changes in
metal).

Not run
-------

No change was made with the spare cells, so no metal-only ECO was routed or
signed off on this release, and the frozen check's ``base_layers`` has not
been run against these databases. The release bars were run on run 017's
build, not on a second build. While the release runs went, CI
(``bash .ci/run`` on a clean clone with an empty HOME) passed on commit
``8d157fb``, which has the flow and checks of this release, in 25 minutes on
a loaded machine.
