Run 004: partition routed to GDS, both revisions
================================================

Both revisions of ``bpu_part`` from run 002's placement through the clock
tree, global and detailed routing, fill, GDS and the hand-off views, then the
sign-off command's layout and timing checks on the base revision (``signoff
run --only slack,electrical,clocks,routing,antenna,placement,macros,grid``).
Flow at commit ``a2b376b``.

.. image:: images/004-bpu_part-final-routed.png
   :width: 100%

.. list-table:: Worst slack in ps, setup at the slow corner and hold at the fast one
   :header-rows: 1

   * - stage
     - base setup / hold
     - final setup / hold
   * - placement (ideal clock)
     - +29.5 / n/a
     - +14.2 / n/a
   * - clock tree
     - -0.9 / +7.1
     - -3.2 / +7.1
   * - global route, before repair
     - -7.1 / +0.7
     - -18.4 / -0.3
   * - global route, after repair
     - +5.4 / +7.1
     - +3.0 / +7.1
   * - final, extracted
     - +12.4 / +5.5
     - +11.7 / +4.6
   * - sign-off command
     - +13.95 / +4.81
     - +10.69 / +4.79

.. list-table:: Clock tree and layout at sign-off (base / final)
   :header-rows: 1

   * - figure
     - value
   * - insertion at the registers, slow / fast corner
     - 192 / 193 ps, 122 / 122 ps
   * - skew
     - 16.5 / 20.0 ps
   * - clock slew at the typical corner
     - 34 / 35 ps
   * - global route overflow
     - 0 / 0
   * - router violations after detailed routing
     - 0 / 0
   * - hold buffers, port buffers
     - about 380 / 460, 311
   * - SLVT share
     - 21% / 21%
   * - utilization
     - 52.3% / 56.1%

The register files are not hung on the nearest register-tree leaves, which
were up to 64 um away and clocked them 25 to 46 ps late. Each register file
gets a leaf buffer of its own on the branch whose arrival lands about 25 ps
ahead of the registers' mean at the fast corner. Their inputs have about
300 ps of setup slack, so the early clock costs nothing, and it cuts the hold
buffering on their pins to well under the 50 ps the plan expected.

The first detailed routes stopped at 21 to 26 violations on the pins of the
first way of each table, under the M6 straps at a 5.4 um pitch. A second
pass, rerouting the nets and reserving track capacity did not clear them,
and shifting the straps moved the violations with them. At a 10.8 um pitch,
the top's own, the route is clean.

Sign-off command excerpt, base revision::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
          note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    N/A   antenna      the kit has no antenna rules
    figures: setup_slack_ns=0.013951 hold_slack_ns=0.00481

The hold margin is 7 ps in the flow, of which extraction takes about 2 ps.
The slack figures that pass through the register files rest on their
typical-only views and are estimates.

Not run here: DRC, LVS, power and IR drop (after the change of M6 pitch),
the constraint checks and equivalence of the routed netlist. Those come with
the whole sign-off run.
