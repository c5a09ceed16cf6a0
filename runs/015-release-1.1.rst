Run 015: release 1.1
====================

Release 1.1 is the design of release 1.0 in a die of 303.912 x 190.08 um,
15.3% smaller. The layouts are those of run 014, built from an empty build
folder on commit ``87101e1``. This run ran ``signoff run --release`` on
every level of both revisions on that build, one level at a time at
``-j 14``, each into a folder of its own (``build/release/LEVEL-REV``),
from 00:21 to 01:09.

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
figures with ``runs/signoff.csv`` as run 014 recorded them, and allows
nothing on the pending list, which is empty. Excerpt of the final
revision's top::

    PASS  slack        42 of 42 items passed, 164 s
    PASS  frozen       3 of 3 items passed, 178 s
    PASS  lvs          7 of 7 items passed, 492 s
    PASS  ir           2 of 2 items passed, 706 s
    PASS  drc          3 of 3 items passed, 1093 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpu_top-final: 31 passed; not applicable: antenna, rebuilt, faults

Releases 1.0 and 1.1
--------------------

.. list-table:: Before and after (base / final; release 1.0 from runs 011 and 012, release 1.1 from runs 014 and 015)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - die (um)
     - 330.264 x 206.55, 68,216.0 um2
     - 303.912 x 190.08, 57,767.6 um2
   * - partition (um)
     - 160 x 61.83, 9,892.8 um2
     - 146.9 x 67.23, 9,876.1 um2
   * - partition utilization
     - 51.34% / 54.87%
     - 51.13% / 55.05%
   * - strip, height and utilization
     - 72.63 um, 20.31% / 20.37%
     - 45.36 um, 35.94% / 36.53%
   * - channels (um)
     - 10.264 and 10.26
     - 10.112 and 10.26
   * - total wire length, top and four partitions (um)
     - 678,279 / 732,889
     - 683,178 / 747,789
   * - of which the top (um)
     - 286,855 / 284,237
     - 302,786 / 303,277
   * - partition setup / hold, sign-off (ps)
     - +21.2 / +10.1, +11.7 / +10.3
     - +20.7 / +11.7, +22.9 / +9.6
   * - top setup / hold, sign-off (ps)
     - +33.0 / +11.9, +59.7 / +12.1
     - +11.1 / +12.1, +23.0 / +12.2
   * - flat setup / hold (ps)
     - +25.1 / +10.9, +47.7 / +11.4
     - +11.2 / +10.9, +18.7 / +12.0
   * - flat insertion delay (ps), limit 595
     - 377.7 / 385.9
     - 370.8 / 389.8
   * - flat skew (ps), limit 100
     - 71.2 / 77.4
     - 73.9 / 67.3
   * - power on the workload, typical (mW, estimate)
     - 343.7 / 345.3
     - 343.2 / 346.1
   * - static drop, partition (sign-off)
     - 1.14% / 1.16%
     - 0.98% / 1.10%
   * - static drop, top (sign-off, worst rail)
     - 1.24% / 1.25%
     - 1.00% / 1.01%
   * - static drop at the partitions' cells from the top's pins (own check)
     - 1.394% / 1.416%
     - 1.091% / 1.214%
   * - SLVT share of the die's cells
     - 17.3% / 18.8%
     - 17.5% / 20.9%
   * - cells on the die
     - 70,126 / 79,695
     - 69,180 / 80,879

The die lost 10,448 um2, most of it from the strip, which went from 72.6 to
45.4 um and is now about 36% used. The partition kept its core area and
its utilization within 0.2 points. The final partition's own setup margin
rose from +11.7 to +22.9 ps, and the final revision's flat skew from
22.6 to 32.7 ps of room, the two points where release 1.0 was thin. The
top's setup margins fell, to +11.1 / +23.0 ps at sign-off, and are listed
in the README. The top's wires grew by 6% in a die 8% narrower. The strip
holds the same cells in 36% of the area, and the north row's loop and clock
wires climb 6.5 um further; we have not split the growth by net class. The
static drop fell at both levels, with partition stripes 13 um shorter and
the top's M7 pairs 0.1 um closer.

Not run
-------

The whole ``make -j 2 signoff`` was not run a second time on the release
commit, whose flow and constraint files equal those of ``87101e1``; the
commits between them change documents, run records, one own check and its
fault (the partition pin drop, run 014).
