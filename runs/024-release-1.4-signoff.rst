Run 024: release 1.4, the register port reset in metal
======================================================

Up to release 1.3 the ``clk`` side of the register port saw only
``cfg_req``. A ``cfg_rst_n`` pulse of 275 ps between two ``clk`` edges,
with the requester reset with the port and raising its next write 248 ps
after the first ``cfg_clk`` edge after the release, left ``cfg_req`` low for
584 ps, which no ``clk`` edge saw. The access before the reset then stood as
done there, and the core acknowledged the next one without performing it
(review finding E9). The fix takes the synchronised port reset into ``clk``
through a second two-flop synchroniser and holds the request low on the
``clk`` side while it lasts. It is made in metal on release 1.3's changed
tops (``eco/port_reset``, on ``alloc_disable``), from five spare cells each.

The RTL and test changes are patches applied after release 1.3's
(``eco/port_reset/rtl.patch``, ``tb.patch``). The new test
``+test=cfg_reset_short`` cuts two writes and two reads short with pulses of
275 ps and 1.5 ns that no ``clk`` edge sees and checks what follows. On
release 1.3's RTL it fails (``make sim-miss-port_reset-REV``)::

    ERROR cycle 251 (298.6 ns): register 0x04 read 0x00002000 between cycles 226 and 251, expected 0x00003000
    ERROR cycle 1136 (1338.6 ns): register 0x04 read 0x00000003 between cycles 1102 and 1136, expected 0x00005a02

On the patched RTL it passes on both revisions, as do all twelve sign-off
bench runs. The bench's model of the cycle W of a ``CTRL`` write follows the
new rule after a port reset (W no earlier than p+2); without it,
``alloc_reset`` failed on the patched RTL with the write landing later than
the bench expected.

The layouts of every level were those of run 023's rebuild, copied into the
change's own build folder. ``make eco-port_reset-REV`` made the change on
both revisions, and release 1.3's change, made again there with the shared
scripts of ``eco/common``, came out byte for byte as before
(``e6f19c9c...`` for the base revision). The sign-off command's whole run
with ``--record`` then went on each revision's changed top, one at a time at
``-j 13`` (00:50 to 01:41), followed by the project's own checks, the views
and their read-back, and the own checks' faults.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks
   * - ``bpu_top-port_reset-base``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: antenna, rebuilt, faults, record
   * - ``bpu_top-port_reset-final``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: antenna, rebuilt, faults, record

Excerpt of the final revision::

    PASS  crossings    8 of 8 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  slack        42 of 42 items passed, 173 s
    PASS  frozen       10 of 10 items passed, 209 s
    PASS  routing      6 of 6 items passed, 494 s
    PASS  lvs          7 of 7 items passed, 736 s
    PASS  drc          3 of 3 items passed, 1571 s
    SIGNOFF PASS bpu_top-port_reset-final: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``crossings`` check now holds eight items, the new synchroniser from
``u_config_port.u_port_reset.sync_rst_n`` among them.

.. image:: images/024-bpu_top-port_reset-base-eco.png
   :width: 100%

The base revision's change in the strip's east end: the five used spares
(green) in group 9 (left), group 10 (bottom right) and group 21 (top right,
beside the register port), and the nets routed anew or branched (yellow).
The layers above M4 are hidden. The final revision's is
``images/024-bpu_top-port_reset-final-eco.png``.

Releases 1.3 and 1.4
--------------------

.. list-table:: Before and after (base / final; release 1.3 from run 021)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - die, pins, outline, macros, partitions
     - 303.912 x 190.08 um, 273 pins
     - the same (frozen check)
   * - cells added, removed, resized, moved
     - none against release 1.2
     - 0, 0, 0, 0 / 0, 0, 0, 0 against release 1.3 (frozen check)
   * - spare cells used at the top
     - 10 / 10
     - 15 / 15, five more (table below)
   * - nets rerouted (frozen check)
     - 22 / 22
     - 13 / 13: 12 routed anew and the core reset's complement branched
   * - layers changed
     - M1 (landing pads), V1, M2, V2, M3, V3, M4
     - the same layers again; base layers and V4 to M7 unchanged
   * - top setup / hold, sign-off (ps)
     - +62.8 / +48.2; +12.1 / +12.1
     - +62.7 / +48.0; +12.1 / +12.1
   * - flat setup / hold through the partitions (ps)
     - +60.2 / +59.7; +10.8 / +11.5
     - +60.2 / +59.7; +10.8 / +11.5
   * - flat clock insertion / skew (ps)
     - 375.8 / 398.1; 68.5 / 81.0
     - 375.8 / 398.1; 68.5 / 81.0
   * - power on the workload (estimate)
     - 344.161 / 346.645 mW
     - 344.161 / 346.645 mW
   * - static drop at the top (sign-off, estimate)
     - 0.9999% / 1.0087%
     - the same
   * - top wire (sign-off)
     - 301,575 / 301,690 um
     - 301,791 / 301,907 um (+216 / +217 um)
   * - ``clk`` scan chain at the top
     - 2,286 flops
     - 2,288 flops, two inversions more

.. list-table:: Spares used (join: nearest other cell on any of the spare's nets; span: farthest)
   :header-rows: 1

   * - spare
     - function
     - base join / span (um)
     - final join / span (um)
   * - ``spare_strip_g10_SDFHx1_0``
     - first stage, on the ``clk`` tree and chain
     - 9.0 / 21.6
     - 18.9 / 32.0
   * - ``spare_strip_g10_SDFHx1_1``
     - second stage, on the ``clk`` tree and chain
     - 7.9 / 21.3
     - 18.6 / 31.8
   * - ``spare_strip_g10_NOR2x1_0``
     - first stage's D: the port reset and the core reset
     - 39.6 / 40.0
     - 41.0 / 41.7
   * - ``spare_strip_g09_NOR2x1_0``
     - second stage's D: the first stage and the core reset
     - 42.6 / 62.0
     - 45.1 / 64.4
   * - ``spare_strip_g21_OR2x2_0``
     - the request, low while the port reset lasts
     - 15.4 / 15.4
     - 17.0 / 17.0

The stages' D inputs come from the port reset and the core reset beside the
register port, about 40 um away, over nets that change only in a reset.
The path between the two stages, through group 9's NOR2x1, keeps 655 ps of
setup (final revision).

Changed pins
------------

Every pin that the change joins or loads (39 in the base revision, 35 in
the final) keeps at least 10 ps of setup and the top's 12 ps of hold, at the
level and flat, in both modes (``check-slack-port_reset-REV``):

.. list-table:: Worst slack through the changed pins (ps), after the change
   :header-rows: 1

   * - where
     - base setup / hold
     - final setup / hold
   * - level, func
     - +50.3 / +33.7
     - +43.6 / +25.6
   * - flat, func
     - +323.3 / +21.6
     - +336.1 / +16.6

The worst setup at the level runs from the second stage's clock pin to the
request's loads, through the OR2x2 in group 21. The worst hold is the first
stage's scan input from its chain neighbour.

Own checks and views
--------------------

On both changed tops: flat timing in both modes at both corners, the
changed-pin record above, scan shift through every chain (the ``clk`` chain
at 2,288 flops), the four-state start of the patched RTL, the targets
(clock insertion 375.8 / 398.1 ps, skew 68.5 / 81.0 ps, SLVT 21.0%
/ 23.0% of the die's cells), the spare report (15 wired, 381 still tied and
open, every cell within 52.0 / 49.8 um of a spare of each kind) and the
partition floorplan all passed. The views of both changed tops built and
read back (setup +171.1 / +175.5 ps and hold +51.8 / +50.6
ps at SS in the read-back). ``make check-faults-eco-port_reset`` caught all
five planted faults, and ``make sim-faults-port_reset-REV`` caught all 21
bench faults on each revision, the premise guard of the new test among
them.

What was not run
----------------

The sign-off command's mutant draw is its own: whether it fell on the
patch's lines was not traced. The partitions and their views are release
1.3's and were not signed off again in this run (run 023 passed them under
the release bars on the same layouts). ``make signoff`` from an empty build
folder was not run on this commit; the layouts of releases 1.2 and 1.3 that
it starts from were rebuilt byte for byte in run 023.
