Run 021: release 1.3 from an empty build folder
===============================================

``make -j 2 signoff`` built every level of both revisions from an empty
build folder on commit ``7aabec5``, which carries the splice that joins
every branch statement to its net's wiring (commits ``dbe4790``,
``ae36586`` and ``b3f01b6``, after run 020). It made release 1.3's change
in metal on each revision's top, ran the sign-off command's whole run with
``--record`` on the four configurations of release 1.2 and the two of
release 1.3, one after the other at ``-j 6``, ran the project's own checks
on both revisions and on both changed tops, and built and read back every
level's views. It started at 11:36 and ended at 15:32, each revision's
layouts on seven cores of their own.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks
   * - ``bpu_part-base``
     - ``SIGNOFF PASS``
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``bpu_top-base``
     - ``SIGNOFF PASS``
     - 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``bpu_top-alloc_disable-base``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: antenna, rebuilt, faults, record
   * - ``bpu_part-final``
     - ``SIGNOFF PASS``
     - 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   * - ``bpu_top-final``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: antenna, rebuilt, faults, record
   * - ``bpu_top-alloc_disable-final``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: antenna, rebuilt, faults, record

Every figure that the sign-off command recorded for release 1.2's four
configurations and for the base revision's changed top came out as in
``runs/signoff.csv`` before (runs 017 and 020), and the final revision's
changed top as run 020 had recorded them (setup +48.2 ps, hold
+12.1 ps, 346.645 mW, 301,690 um of wire). The change came out with the same metal as on run
020's build after the splice's fix: both pictures of it below are byte for
byte those made there. The routed DEFs' MD5 sums, for a later rebuild to
compare::

    41401c4a1274f5a405826ff748df7b1c  bpu_part-base/final.def
    ed18ca4dc89d12a4d9e98bd34690b0f0  bpu_part-final/final.def
    e6f19c9c7dada6d26c362939d3cdc181  bpu_top-alloc_disable-base/final.def
    2d253cf03623906bf758fe45b1079435  bpu_top-alloc_disable-final/final.def
    9270eec16b9cd53506bd4accacfe5a1c  bpu_top-base/final.def
    29a1c9e6ea367aa35d1ee98f50d7b9ef  bpu_top-final/final.def

.. image:: images/021-bpu_top-alloc_disable-base-eco.png
   :width: 100%

The base revision's change, in the strip's east half: the ten used spares
(green) in groups 19 (left) and 21 (right), and the nets that the change
routed anew or branched (yellow, with the branched nets' old wires). The
layers above M4, which the change leaves alone, are hidden. The final
revision's is ``images/021-bpu_top-alloc_disable-final-eco.png``.

Excerpt of the final revision's changed top, whose parasitics check had
failed in run 020::

    PASS  frozen       10 of 10 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  parasitics   3 of 3 items passed, 403 s
            pass SS: 0 of 29109 loaded nets have no or partial parasitics (unrouted or open?)
    PASS  routing      6 of 6 items passed, 496 s
    PASS  lvs          7 of 7 items passed, 679 s
    PASS  mutants      2 of 2 items passed, 2229 s
    PASS  drc          3 of 3 items passed, 2716 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS bpu_top-alloc_disable-final: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen check counts 0, 0, 0, 0 cells added, removed, resized and moved and 22
nets rerouted.

Own checks
----------

All the project's checks passed on both revisions and on both changed
tops: flat timing in both modes at both corners, the slack record of the
changed pins, scan shift through every chain (the ``clk`` chain of each
changed top now 2,286 flops), four-state start, targets, floorplan, static
drop, the spare reports (release 1.2's with every spare tied and open, the
changed tops' with 10 used and 386 still tied and open), and the views of
every level, built and read back. The slack through the changed pins::

    PASS bpu_top-alloc_disable-base.eco_slack_level_func  92 pins, none below 10 ps of setup or 12 ps of hold unless already so; worst hold +26.4 ps at spare_strip_g21_SDFHx1_0/SI, worst setup +329.2 ps at spare_strip_g21_SDFHx1_0/CLK
    PASS bpu_top-alloc_disable-base.eco_slack_flat_func  92 pins, none below 10 ps of setup or 12 ps of hold unless already so; worst hold +14.2 ps at spare_strip_g21_SDFHx1_0/SI, worst setup +409.0 ps at u_update.mispredict_event$_SDFF_PP0_/SE
    PASS bpu_top-alloc_disable-final.eco_slack_level_func  83 pins, none below 10 ps of setup or 12 ps of hold unless already so; worst hold +30.2 ps at spare_strip_g21_SDFHx1_0/SI, worst setup +262.5 ps at _19264_/A
    PASS bpu_top-alloc_disable-final.eco_slack_flat_func  83 pins, none below 10 ps of setup or 12 ps of hold unless already so; worst hold +13.1 ps at spare_strip_g21_SDFHx1_0/SI, worst setup +256.5 ps at _19264_/A

The shift-mode lines give the same hold. The full tables are
``runs/tables/021-alloc_disable-REV-slack.rpt``.

Once the base revision's checks had passed, ``make check-faults`` caught
all 21 planted faults of the own checks on this build, and ``make
check-faults-eco`` all five of the
ECO's (an unused spare's input off its tie, the new flop moved four sites,
an unused spare listed as used, a slack floor above every pin's slack, and
a routing violation on a net routed anew, which stops the splice).

While the run went on, the README's test command (``bash .ci/run``) passed
on a clean clone of commit ``7aabec5`` with an empty home folder, in 42
minutes on seven cores that it shared with this run.
