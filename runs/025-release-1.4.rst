Run 025: release 1.4 under the release bars
===========================================

Release 1.4 changes release 1.3's tops in metal once more, so that a
register port reset returns the ``clk`` side of the handshake to idle. Run
024 made the change on both revisions and gave ``SIGNOFF PASS`` on both
changed tops with ``--record``. This run ran ``signoff run --release`` on
the same build, one changed top at a time at ``-j 13``, each into a folder
of its own (``build/release/NAME``), from 01:44 to 02:36. The partitions and
release 1.3's levels had passed the release bars in runs 022 and 023, on
layouts that are those of this build byte for byte.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict under the release bars
     - time
   * - ``bpu_top-port_reset-base``
     - ``SIGNOFF PASS``, 31 passed; not applicable: antenna, rebuilt, faults
     - 23 min
   * - ``bpu_top-port_reset-final``
     - ``SIGNOFF PASS``, 31 passed; not applicable: antenna, rebuilt, faults
     - 28 min

``--release`` adds the ``record`` check, which compared each changed top's
figures with the rows that run 024 wrote into ``runs/signoff.csv``, and
requires an empty pending list.

Excerpt of the base revision::

    PASS  crossings    8 of 8 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  frozen       10 of 10 items passed, 231 s
    PASS  lvs          7 of 7 items passed, 749 s
    PASS  drc          3 of 3 items passed, 1386 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpu_top-port_reset-base: 31 passed; not applicable: antenna, rebuilt, faults

Nothing else was run in this run; the own checks, views and faults are run
024's, on the same layouts.
