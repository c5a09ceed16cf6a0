Run 012: release 1.0
====================

Release 1.0 hands both revisions to chip integration as they were signed
off in run 011. The layouts, netlists and views are those of run 011's
``make -j 2 signoff`` from an empty build folder on commit ``4ebf0ac``.
The commits after it change documents, the run records, the pending list
and the CI's equivalence step, none of which any layout or view reads. For
the release bars we ran ``signoff run --release`` on each level, one after
the other at ``-j 12``, each into a folder of its own under
``build/release``, on those same build products, from 16:58 to 17:53.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff run --release``
     - checks
   * - ``bpu_part-base``
     - ``SIGNOFF PASS bpu_part-base``
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``bpu_top-base``
     - ``SIGNOFF PASS bpu_top-base``
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``bpu_part-final``
     - ``SIGNOFF PASS bpu_part-final``
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``bpu_top-final``
     - ``SIGNOFF PASS bpu_top-final``
     - 31 passed; not applicable: antenna, rebuilt, faults

Each release run also passed ``record``: its main figures lie within 2% of
``runs/signoff.csv``, which run 011 wrote. The items that are not
applicable are the same at every level: the kit has no antenna rules, no
view is committed to be rebuilt, the project lists no faults of its own for
the sign-off command, the base revision is not frozen against anything, and
a partition has no level below it.

Figures
-------

From ``runs/signoff.csv`` (run 011). Times are at the slow corner for setup
and at the fast corner for hold, with 5% OCV. Power is on the bench's
sustained workload (876.1 to 2052.1 ns, 1000 blocks per 1000 cycles) at
the typical corner and is an estimate, like everything that rests on the
register files' typical-only views.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bpu_part-base``
     - ``bpu_part-final``
     - ``bpu_top-base``
     - ``bpu_top-final``
   * - setup slack (ps)
     - +21.2
     - +11.7
     - +33.0
     - +59.7
   * - hold slack (ps)
     - +10.1
     - +10.3
     - +11.9
     - +12.1
   * - period (ns)
     - 1.176
     - 1.176
     - 1.176
     - 1.176
   * - power (mW, estimate)
     - 76.5
     - 77.0
     - 343.7
     - 345.3
   * - die area (um2)
     - 9,892.8
     - 9,892.8
     - 68,216.0
     - 68,216.0
   * - core area (um2)
     - 9,651.2
     - 9,651.2
     - 23,808.7
     - 23,808.7
   * - cell area (um2)
     - 1,604.1
     - 1,945.2
     - 3,398.7
     - 3,412.2
   * - synthesized cells
     - 8,936
     - 10,957
     - 16,642
     - 16,640
   * - wire length (um)
     - 97,857
     - 112,163
     - 286,855
     - 284,237
   * - timed / excepted endpoints
     - 11,002 / 2,692
     - 13,053 / 2,664
     - 14,585 / 1,046
     - 14,585 / 1,046
   * - timing exceptions
     - 3
     - 3
     - 7
     - 7

The top's core area is the strip's rows, and its cell area the top's own
cells. Flat timing through both levels and the die's targets come from the
project's own checks in run 011 (the run record, section Figures).

What a reader of the hand-off needs from the reports
----------------------------------------------------

Excerpts of ``bpu_top-final``'s release run, whose notes say what each
check left out::

    PASS  slack        42 of 42 items passed, 188 s
            note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: bpu_part
            note: one set of RC rules serves the slow and the fast corner
    PASS  frozen       3 of 3 items passed, 200 s
    PASS  power        4 of 4 items passed, 372 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each bpu_part counts with the 76.99 mW of its own run
            note: the power of fakeregfile_128x64, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  lvs          7 of 7 items passed, 598 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: bpu_part
    PASS  ir           2 of 2 items passed, 981 s
            note: static, with ideal supplies: VDD over its 183 pin shapes on M7; VSS over its 186 pin shapes on M7
    PASS  drc          3 of 3 items passed, 1404 s
            note: the deck ran on 143 of the die's 714 windows; --seed draws others
    SIGNOFF PASS bpu_top-final: 31 passed; not applicable: antenna, rebuilt, faults

The top is timed with the partitions as their Liberty views, so the paths
inside a partition and across its edge are timed flat by the project's own
check (run 011: +25.1 / +47.7 ps setup, +10.9 / +11.4 ps hold, skew
71.2 / 77.4 ps).



What was not run, or stays open
-------------------------------

* Nothing is open: ``signoff/pending`` is empty.
* The register files are the platform's abstract macros with typical
  timing and power views only. Paths through them, power and static drop
  are estimates, and the GDS holds no layout for them.
* DRC ran on the windows that the sign-off command draws: 143 of the top's
  714 and 36 of the partition's 112. Markers of the rules that stock ASAP7
  blocks break too are counted and not judged (17,041 in the final
  partition).
* LVS traces the GDS's metal and vias to the cells' pins; ASAP7 has no
  device-level LVS deck here.
* The Liberty views leave out path exceptions given with ``-through`` or
  ``-to``, and were read back at the slow corner only. The GDS, the typical
  and fast Liberty and SPEF, and the shift-mode SDC were built but not read
  back (the integration notes, section Views).
* The sign-off bench's mutant survivors are those traced in run 010.
