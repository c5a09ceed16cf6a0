Run 022: release 1.3 under the release bars, four of six
=========================================================

Release 1.3 adds ``CTRL`` bit 3, ``alloc_disable``, to release 1.2's tops of
both revisions by a change in metal. Its layouts are those of run 021,
which built every level of both revisions from an empty build folder on
commit ``7aabec5``, made the change on both tops and gave ``SIGNOFF PASS``
on all six configurations. This run ran ``signoff run --release`` on that
build, one configuration at a time at ``-j 13``, each into a folder of its
own (``build/release/NAME``), from 15:32 to 16:52: on both
partitions, on the base revision's top and on the final revision's changed
top, which run 020 had failed. Each top's whole run took about half an hour
(30 and 33 minutes), so the two others, ``bpu_top-final``
(release 1.2's layout, which passed the release bars in run 018) and
``bpu_top-alloc_disable-base``, were left for a later run, and release 1.3
is not marked yet.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict under the release bars
   * - ``bpu_part-base``
     - ``SIGNOFF PASS``, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``bpu_part-final``
     - ``SIGNOFF PASS``, 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``bpu_top-base``
     - ``SIGNOFF PASS``, 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``bpu_top-final``
     - not run in this run
   * - ``bpu_top-alloc_disable-base``
     - not run in this run
   * - ``bpu_top-alloc_disable-final``
     - ``SIGNOFF PASS``, 31 passed; not applicable: antenna, rebuilt, faults

``--release`` adds the ``record`` check, which compares each
configuration's figures with ``runs/signoff.csv`` as run 021 recorded
them. Nothing stands on the pending list.
Excerpt of the final revision's changed top::

    PASS  parasitics   3 of 3 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 313 s
    PASS  frozen       10 of 10 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 740 s
    PASS  drc          3 of 3 items passed, 1958 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpu_top-alloc_disable-final: 31 passed; not applicable: antenna, rebuilt, faults

Releases 1.2 and 1.3
--------------------

The partitions and their views are release 1.2's in release 1.3; the table
compares the tops.

.. list-table:: Before and after (base / final; release 1.2 from run 017, release 1.3 from run 021)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - die, pins, outline, macros, partitions
     - 303.912 x 190.08 um, 273 pins
     - the same (frozen check: pins, pin order, outline, base layers)
   * - cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0 / 0, 0, 0, 0 (frozen check)
   * - spare cells used at the top
     - none of 396
     - 10 / 10 (table below)
   * - spare cells left
     - 396 at the top, 221 in each partition
     - 386 at the top, still tied and open; 221 in each partition
   * - nets rerouted (frozen check)
     - none
     - 22 / 22: 19 routed anew and 3 branched, one of them (final) trimmed
   * - layers changed
     - none
     - M1 (landing pads of the new vias), V1, M2, V2, M3, V3, M4; the base
       layers and V4 to M7 unchanged
   * - top setup / hold, sign-off (ps)
     - +62.8 / +47.8; +12.1 / +12.1
     - +62.8 / +48.2; +12.1 / +12.1
   * - partition setup / hold, sign-off (ps)
     - +22.7 / +16.9; +8.9 / +12.0
     - the same (release 1.2's partitions)
   * - flat setup / hold through the partitions (ps)
     - +60.2 / +59.7; +10.8 / +11.5
     - +60.2 / +59.7; +10.8 / +11.5
   * - flat clock insertion / skew (ps)
     - 375.8 / 398.1; 68.5 / 81.0
     - 375.8 / 398.1; 68.5 / 81.0
   * - SLVT share of the die; of the top
     - 21.0% / 23.0%; 12.1% / 14.7%
     - the same
   * - power on the workload (estimate)
     - 344.161 / 346.644 mW
     - 344.161 / 346.645 mW
   * - static drop at the top (sign-off, estimate)
     - 0.9999% / 1.0087%
     - the same
   * - top wire (sign-off)
     - 301,413.3 / 301,550.3 um
     - 301,575.1 / 301,690.5 um (+161.7 / +140.1 um, all on M2 to M4)
   * - vias at the top
     - 321,712 / 319,205
     - 321,805 / 319,306
   * - ``clk`` scan chain at the top
     - 2,285 flops
     - 2,286 flops, one inversion more

.. list-table:: Spares used (join: nearest other cell on any of the spare's nets; span: farthest)
   :header-rows: 1

   * - spare
     - function
     - base join / span (um)
     - final join / span (um)
   * - ``spare_strip_g21_SDFHx1_0``
     - the bit, on the ``clk`` tree and chain
     - 4.1 / 14.6
     - 3.5 / 10.2
   * - ``spare_strip_g21_INVx1_0``
     - the bit from QN
     - 6.4 / 6.4
     - 3.7 / 3.7
   * - ``spare_strip_g21_INVx1_1``
     - the word 0 decode
     - 7.3 / 8.4
     - 13.2 / 13.6
   * - ``spare_strip_g21_AND2x2_0``
     - load enable (settings gate enable and decode)
     - 3.4 / 5.4
     - 4.0 / 8.2
   * - ``spare_strip_g21_NOR2x1_0``
     - hold term
     - 6.1 / 6.1
     - 3.4 / 3.4
   * - ``spare_strip_g21_AO21x1_0``
     - next-state multiplexer
     - 2.9 / 11.9
     - 8.2 / 12.2
   * - ``spare_strip_g21_AND2x2_1``
     - the reset
     - 0.3 / 14.8
     - 5.6 / 16.4
   * - ``spare_strip_g21_AO22x1_0``
     - read-back of bit 3
     - 10.3 / 10.3
     - 12.4 / 12.4
   * - ``spare_strip_g19_OR2x2_0`` (base)
     - gating of a net low to write
     - 11.6 / 14.7
     -
   * - ``spare_strip_g19_AND2x2_1``
     - gating of a net high to write
     - 52.2 / 52.2
     - 52.2 / 52.2
   * - ``spare_strip_g19_AND2x2_0`` (final)
     - gating of a net high to write
     -
     - 52.5 / 52.5

The two gating gates of group 19 stand 10 to 16 um from the allocation pins
that they drive; their 52 um is the bit's own wire from group 21.

Views
-----

Run 021 built and read back the changed tops' views under
``build/views/alloc_disable-REV/bpu_top/`` (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF at each corner, SDC of each mode); the partitions' views
are release 1.2's. Each changed top's LEF holds the same lines as release
1.2's top's, sorted, with the same 275 pins and shapes; only the order of
the pins differs (the supply pins first). The changed tops' Liberty at SS
gives +171.1 / +175.5 ps of setup and +51.8 / +50.6 ps of hold in the
read-back, as release 1.2's tops do.

Changed pins
------------

Every pin that the change joins or loads (92 in the base revision, 83 in
the final) keeps at least 10 ps of setup and the top's 12 ps of hold, at the
level and flat, in both modes (``check-slack-alloc_disable-REV``). The
worst of each:

.. list-table:: Worst slack through the changed pins (ps), after the change
   :header-rows: 1

   * - where
     - base setup / hold
     - final setup / hold
   * - level, func
     - +329.2 / +26.4
     - +262.5 / +30.2
   * - flat, func
     - +409.0 / +14.2
     - +256.5 / +13.1
   * - level, shift (hold)
     - +26.4
     - +30.2
   * - flat, shift (hold)
     - +14.2
     - +13.1

The lowest hold is the new flop's scan input at the fast corner, from its
chain neighbour behind the settings clock gate. The pins that the change
moved to a new net lost most: in the base revision the allocation pins
moved to a gating gate, up to 126 ps of setup and 32 ps of hold
(``_20042_/C``, ``_20012_/C``, from about 790 and 143 ps); in the final
revision the read data register of bit 3 and the allocation pins, up to
72.6 ps of setup (``u_config_port.cfg_rdata[3]`` ``D``, from 667 ps, flat)
and 15.8 ps of hold (``_19707_/A``, from 110 ps, flat). Of the pins whose
nets only gained a load, the largest moves are -30.6 ps of setup at
``load_slew14754/A`` and -8.2 ps of hold at ``_32009_/B`` (base), and -73.9
ps of setup and -1.1 ps of hold at ``_18835_/A`` (final, whose net feeds
the new flop's scan input), each keeping over 630 ps of setup and 50 ps of
hold. The table of every pin before and after, at the level and flat in
both modes, is ``runs/tables/021-alloc_disable-base-slack.rpt`` and
``runs/tables/021-alloc_disable-final-slack.rpt`` (copied from
``build/work/checks/alloc_disable-REV/slack.rpt``), of which the base
revision's first lines are::

    level_func
    pin                                                               setup before  setup after  hold before  hold after
    _18925_/B                                                                652.2        651.3        176.8       177.2

Paths that the change neither joins nor loads are the release's: the
sign-off setup and hold of both changed tops and the flat figures are within
0.4 ps of release 1.2's: the final
revision's changed top has +48.2 ps of setup at sign-off against +47.8,
and every other figure is the same to 0.1 ps.

What failed or went unchecked
-----------------------------

* ``signoff run --release`` was not run on ``bpu_top-final`` and
  ``bpu_top-alloc_disable-base`` in this run; both passed the sign-off
  command's whole run with ``--record`` in run 021, and ``bpu_top-final``'s
  layout passed the release bars as release 1.2 (run 018).
* Run 020's whole sign-off of the final revision's changed top failed its
  parasitics check on an unjoined branch; the splice was fixed, and run
  021 built and signed off everything again from an empty build folder.
  The commits after run 021's add only run records and documents;
  ``make signoff`` was not run on them.
* The sign-off command's mutant draw fell on none of the patch's lines.
* No change was made in a partition's metal; its spares are untried.
* Power and drop rest on the register files' typical views: estimates.
