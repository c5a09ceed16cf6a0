Run 023: release 1.3's last release bars
========================================

Run 022 had run ``signoff run --release`` on four of release 1.3's six
configurations, on run 021's build, and that build was gone when this run
started. ``make -j 2 layouts-base layouts-final`` rebuilt every layout of
both revisions, release 1.3's changed tops included, from an empty build
folder on commit ``212bc3f`` (23:13 to 23:36), whose flow and sources are
those of ``7aabec5``, run 021's commit. Every routed DEF came out byte for
byte as run 021 recorded it::

    41401c4a1274f5a405826ff748df7b1c  bpu_part-base/final.def
    ed18ca4dc89d12a4d9e98bd34690b0f0  bpu_part-final/final.def
    e6f19c9c7dada6d26c362939d3cdc181  bpu_top-alloc_disable-base/final.def
    2d253cf03623906bf758fe45b1079435  bpu_top-alloc_disable-final/final.def
    9270eec16b9cd53506bd4accacfe5a1c  bpu_top-base/final.def
    29a1c9e6ea367aa35d1ee98f50d7b9ef  bpu_top-final/final.def

The release runs then went one at a time at ``-j 10``. A top's ``levels``
check reads its partition's whole run in ``build/signoff``, so both
partitions ran first into their default folders, then the two tops that run
022 had left, each into a folder of its own, from 23:36 to 00:47.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict under the release bars
     - time
   * - ``bpu_part-base``
     - ``SIGNOFF PASS``, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 7 min
   * - ``bpu_part-final``
     - ``SIGNOFF PASS``, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 8 min
   * - ``bpu_top-final``
     - ``SIGNOFF PASS``, 31 passed; not applicable: antenna, rebuilt, faults
     - 27 min
   * - ``bpu_top-alloc_disable-base``
     - ``SIGNOFF PASS``, 31 passed; not applicable: antenna, rebuilt, faults
     - 29 min

With run 022's verdicts on ``bpu_top-base`` and
``bpu_top-alloc_disable-final``, on the same layouts, every one of release
1.3's six configurations has now passed the release bars, and release 1.3
is marked in the README. The ``record`` check found every figure within its
bar of ``runs/signoff.csv`` as run 021 left it, and nothing stands on the
pending list.

Excerpt of the base revision's changed top::

    PASS  frozen       10 of 10 items passed, 210 s
    PASS  slack        42 of 42 items passed, 187 s
    PASS  lvs          7 of 7 items passed, 694 s
    PASS  drc          3 of 3 items passed, 1735 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpu_top-alloc_disable-base: 31 passed; not applicable: antenna, rebuilt, faults

Nothing else was run: the project's own checks, the views and the
sign-off command's whole runs with ``--record`` are run 021's, on the same
layouts.
