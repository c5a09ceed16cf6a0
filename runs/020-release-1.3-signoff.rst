Run 020: sign-off of release 1.3
================================

``make -j 2 signoff`` built every level of both revisions from an empty
build folder on commit ``c658d35``, made release 1.3's change in metal on
each revision's top (``CTRL`` bit 3, ``alloc_disable``), ran the sign-off
command's whole run with ``--record`` on the four configurations of release
1.2 and the two of release 1.3, the project's own checks on both revisions
and on both changed tops, and built and read back every level's views. It
started at 08:34 and ended at 10:58, with each revision's layouts on
seven cores of their own and the six whole sign-off runs one after the
other at ``-j 6``.

The change itself is pictured in run 021's record.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks
   * - ``bpu_part-base``
     - ``SIGNOFF PASS``
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
       record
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
     - ``SIGNOFF FAIL``
     - 29 passed; failed: parasitics; not applicable: antenna, rebuilt,
       faults, record

Release 1.2's layouts came out byte for byte as run 017 built them (every
level's ``final.def`` compared), so the ECOs start from release 1.2 itself.

The final revision's changed top failed one check, its parasitics::

    FAIL  parasitics   0 of 3 items passed, 146 s
            fail SS: 1 of 29109 loaded nets have no or partial parasitics (unrouted or open?): net10767

``net10767`` is a scan enable net that the new flop's ``SE`` joins by a
branch. The branch's wires lay on the net's own M4 wire and reached its
ends, and LVS, DRC and the routing check passed, but every branch statement
began at the new pin or between the old wire's points, so the extraction
read it as a piece of its own: in the SPEF the new flop's ``SE`` hung on two
nodes that joined nothing else. The base revision's three branches had been
extracted whole. ``splice.py`` now starts each branch statement on a point
that the net's wiring has, splitting an old segment at the point where the
branch meets it, or moving a segment's end onto the old centre line where
their metal meets, which leaves the metal as it was. An extraction of both
changed tops then found no net with an open pin. Run 021 built everything
again with it, from an empty build folder.
Excerpt of the base revision's changed top::

    PASS  frozen       10 of 10 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  mutants      2 of 2 items passed, 1657 s
    PASS  drc          3 of 3 items passed, 1793 s
    SIGNOFF PASS bpu_top-alloc_disable-base: 30 passed; not applicable: antenna, rebuilt, faults, record

The change
----------

.. list-table:: The change in numbers (base / final)
   :header-rows: 1

   * - figure
     - base
     - final
   * - cells added, removed, resized, moved (frozen check)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - spares used
     - 10 (SDFHx1, two INVx1, three AND2x2, NOR2x1, AO21x1, AO22x1, OR2x2)
     - 10 (SDFHx1, two INVx1, four AND2x2, NOR2x1, AO21x1, AO22x1)
   * - nets rerouted (frozen check)
     - 22: 19 routed anew, 3 branched
     - 22: 19 routed anew, 3 branched, one of them (``_04316_``) trimmed
       too
   * - wire on M2 to M4 (sign-off)
     - +161.7 um (301,413.3 to 301,575.1)
     - +140.1 um (301,550.3 to 301,690.5)
   * - layers changed
     - M1 (via landing pads), V1, M2, V2, M3, V3, M4
     - the same

The new flop joins the ``clk`` chain behind ``u_config.age_period[6]``
(base) and ``u_config.g_counter[3].u_counter.count[3]`` (final); the scan
shift check shifted every chain of both changed tops, the ``clk`` chain
now of 2,286 flops.

Own checks
----------

All passed on both changed tops: flat timing in both modes at both
corners, the slack record, scan shift, four-state start of the patched RTL,
targets, the spare report with the used spares, and the released
partition's floorplan. The views of both changed tops built and read back
(``bpu_top`` netlist +59.2 ps against +62.8 ps at sign-off, base).

Excerpt of ``check-slack-alloc_disable-base``, the slack through the 92
pins that the change joins or loads::

    PASS bpu_top-alloc_disable-base.eco_slack_level_func  92 pins, none below 10 ps of setup or 12 ps of hold unless already so; worst hold +26.4 ps at spare_strip_g21_SDFHx1_0/SI, worst setup +329.2 ps at spare_strip_g21_SDFHx1_0/CLK
    PASS bpu_top-alloc_disable-base.eco_slack_flat_func  92 pins, ...; worst hold +14.2 ps at spare_strip_g21_SDFHx1_0/SI, worst setup +409.0 ps at u_update.mispredict_event$_SDFF_PP0_/SE
    PASS bpu_top-alloc_disable-base.eco_slack_level_shift  92 pins, ...; worst hold +26.4 ps at spare_strip_g21_SDFHx1_0/SI
    PASS bpu_top-alloc_disable-base.eco_slack_flat_shift  92 pins, ...; worst hold +14.2 ps at spare_strip_g21_SDFHx1_0/SI

In the final revision's changed top, through its 83 pins, the worst setup is
+262.5 ps and the worst hold +30.2 ps at the level, and +256.5 and +13.1 ps
flat, all passing.

The tightest new path is the hold of the new flop's scan input at the fast
corner, from ``u_config.age_period[6]`` behind the settings clock gate
(+14.2 ps flat, +26.4 ps at the level). The whole table is in
``build/work/checks/alloc_disable-REV/slack.rpt``.

After this run, ``make check-faults`` caught all 21 planted faults of
release 1.2's own checks on its build. The planted faults of the ECO's own
checks (``make check-faults-eco``) were not run on it: the machine was
restarted while the release bars ran on this build (the two partitions had
passed them), and its build folder was lost. Run 021 rebuilt everything
from an empty folder.
