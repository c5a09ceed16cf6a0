Runs
====

One line per run that decided something. Times are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, unless a record
says otherwise. Figures that rest on the typical-only SRAM views are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level and revision
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 001
     - both levels, both revisions, T = 4
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - partition 1,068 (base), 1,325 (final)
   * - 002
     - bpu_part, base and final, T = 5
     - placement
     - +30.3 / +11.0
     - 0 / 0
     - not timed
     - 0 (trial global route)
     - n/a
     - 9,437 core; 51.5% / 55.1%
   * - 003
     - bpu_top, base and final
     - placement
     - +69.0 / +64.8
     - 0 / 0
     - not timed
     - 0
     - n/a
     - 68,214 die; strip 14.3% / 14.4%
   * - 004
     - bpu_part, base and final
     - GDS
     - +13.95 / +10.69
     - 0 / 0
     - +4.81 / +4.79
     - 0
     - 0 router violations
     - 9,760 die; 52.3% / 56.1%
   * - 005
     - testbench, both levels and revisions
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 27 to 28 of 30; coverage 100%
   * - 006
     - bpu_part, final revision
     - RTL freeze, outline
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 160 x 61 um partition at 56.1%; die 330.264 x 206.55 um
   * - 007
     - both levels and revisions, whole sign-off
     - GDS, sign-off
     - part +13.95 / +10.69; top +53.8 (base); flat +51.6 / +18.1
     - 0
     - part +4.81 / +4.79; flat +5.5 / +3.4
     - 0
     - 0
     - die 68,216; partitions PASS; top ir open
   * - 008
     - bpu_top, both revisions, after review findings R16 to R21
     - GDS, sign-off
     - top +72.2 / +42.9; flat +28.9 / +8.2
     - 0
     - top +4.6 / +8.6; flat +5.5 / +4.6
     - 0
     - 0
     - die 68,216; partitions PASS; tops OPEN on ir (tool)
   * - 009
     - both levels and revisions, from an empty build folder, after R21
     - GDS, sign-off
     - part +13.95 / +10.69; top +72.2 / +42.9; flat +28.9 / +8.2
     - 0
     - part +4.81 / +4.79; top +4.6 / +8.6; flat +5.5 / +4.6
     - 0
     - 0
     - die 68,216; partitions PASS; tops OPEN on ir (tool)
   * - 010
     - both levels and revisions, bench after the mutant survivors
     - sign-off
     - as run 009
     - 0
     - as run 009
     - 0
     - 0
     - die 68,216; partitions PASS; tops OPEN on ir (tool)
   * - 011
     - both levels and revisions, from an empty build folder, after the
       closure changes (outline, M7 straps, clock lead and aim, ECO round)
     - GDS, ECO, sign-off, views
     - part +21.2 / +11.7; top +33.0 / +59.7; flat +25.1 / +47.7
     - 0
     - part +10.1 / +10.3; top +11.9 / +12.1; flat +10.9 / +11.4
     - 0
     - 0
     - partition 9,892.8 at 51.3% / 54.9%; die 68,216; all four SIGNOFF PASS
   * - 012
     - release 1.0: ``signoff run --release`` on every level, on run 011's
       build
     - release sign-off
     - as run 011
     - 0
     - as run 011
     - 0
     - 0
     - all four SIGNOFF PASS under the release bars
   * - 013
     - both levels and revisions in the release 1.1 outline, scratch build;
       partition leaves and top ECO settings tried (variants A to E)
     - GDS, ECO, own flat timing
     - variant D: top +11.1 / +31.5 (flow); flat +11.2 / +18.7
     - 0
     - variant D: flat +10.9 / +12.0
     - 0 (partition and top global routes)
     - 0 after M5 closed over the pin columns (24 before, final partition)
     - die 57,768; partition 9,876.1
   * - 014
     - both levels and revisions, from an empty build folder, release 1.1
       outline
     - GDS, ECO, sign-off, views
     - part +20.7 / +22.9; top +11.1 / +23.0; flat +11.2 / +18.7
     - 0
     - part +11.7 / +9.6; top +12.1 / +12.2; flat +10.9 / +12.0
     - 0
     - 0
     - partition 9,876.1 at 51.1% / 55.0%; die 57,768, strip 35.9% / 36.5%;
       all four SIGNOFF PASS
   * - 015
     - release 1.1: ``signoff run --release`` on every level, on run 014's
       build
     - release sign-off
     - as run 014
     - 0
     - as run 014
     - 0
     - 0
     - all four SIGNOFF PASS under the release bars
   * - 016
     - both levels and revisions with spare cells, scratch build, variants
       A to G
     - GDS, ECO; sign-off timing and some checks
     - D: part +4.7 (final, whole run); top +54.6 (final); flat +41.7 /
       +39.0. E: part +22.7 / +16.9; flat +32.8 / +13.1. G: flat +60.2 /
       +59.7
     - 0
     - D: flat +12.4 / +11.7. E: part +8.9 / +12.0; flat +11.5 / +10.6.
       G: flat +10.8 / +11.5
     - 0
     - 0
     - spares 221 per partition, 396 at the top; north pins aimed late on the
       tree's estimate; ECO design rule repair only on a broken limit;
       partition spare flops hung after the tree; top setup repair to 20 ps
   * - 017
     - both levels and revisions with spare cells, from an empty build
       folder, release 1.2
     - GDS, ECO, sign-off, views
     - part +22.7 / +16.9; top +62.8 / +47.8; flat +60.2 / +59.7
     - 0
     - part +8.9 / +12.0; top +12.1 / +12.1; flat +10.8 / +11.5
     - 0
     - 0
     - partition 9,876.1 at 51.5% / 55.5% with 221 spares; die 57,768, strip
       36.9% / 36.8% with 396; all four SIGNOFF PASS
   * - 018
     - release 1.2: ``signoff run --release`` on every level, on run 017's
       build
     - release sign-off
     - as run 017
     - 0
     - as run 017
     - 0
     - 0
     - all four SIGNOFF PASS under the release bars
   * - 019
     - release 1.3's change in metal on both tops: trials on a scratch
       build of run 017, and a ``make signoff`` from an empty folder,
       stopped
     - ECO stages; sign-off of the base revision's changed top (all but the
       bench's checks, then those), frozen, equivalence, routing, LVS and
       DRC of the final's
     - base changed top +62.8
     - 0
     - +12.1
     - 0
     - 0
     - unchanged; 10 spares wired per top; a first trim of the final's
       ``writing`` net failed the routing check (four minimum-area, one
       corner spacing), fixed in ``c658d35``
   * - 020
     - release 1.2's levels and release 1.3's changed tops, both revisions,
       from an empty build folder
     - GDS, ECO, sign-off of six configurations, own checks, views
     - part +22.7 / +16.9; top +62.8 / +47.8; changed top +62.8 / +48.2;
       flat +60.2 / +59.7
     - 0
     - part +8.9 / +12.0; top +12.1 / +12.1; changed top +12.1 / +12.1;
       flat +10.8 / +11.5
     - 0
     - 0
     - release 1.2's layouts byte for byte as run 017; changed tops: no
       cell added, moved, resized or removed, 22 / 22 nets rerouted;
       five SIGNOFF PASS, the final's changed top FAIL on its parasitics
       (one branch unjoined)
   * - 021
     - release 1.2's levels and release 1.3's changed tops, both revisions,
       from an empty build folder, with every branch of the change joined
     - GDS, ECO, sign-off of six configurations, own checks, views
     - part +22.7 / +16.9; top +62.8 / +47.8; changed top +62.8 / +48.2;
       flat +60.2 / +59.7
     - 0
     - part +8.9 / +12.0; top +12.1 / +12.1; changed top +12.1 / +12.1;
       flat +10.8 / +11.5
     - 0
     - 0
     - every recorded figure as in runs 017 and 020; changed tops: no cell
       added, moved, resized or removed, 22 / 22 nets rerouted; all six
       SIGNOFF PASS
   * - 022
     - release 1.3: ``signoff run --release`` on four of the six
       configurations, on run 021's build
     - release sign-off
     - as run 021
     - 0
     - as run 021
     - 0
     - 0
     - both partitions, ``bpu_top-base`` and ``bpu_top-alloc_disable-final``
       SIGNOFF PASS under the release bars; the other two not yet run

   * - 023
     - release 1.3: layouts rebuilt from an empty build folder on
       ``212bc3f``, and ``signoff run --release`` on the configurations
       that run 022 left
     - release sign-off
     - as run 021
     - 0
     - as run 021
     - 0
     - 0
     - every routed DEF byte for byte as run 021's; both partitions,
       ``bpu_top-final`` and ``bpu_top-alloc_disable-base`` SIGNOFF PASS
       under the release bars, so all six have passed them
   * - 024
     - release 1.4: the register port reset made in metal on release 1.3's
       changed tops of both revisions, on run 023's layouts
     - ECO stages, sign-off of both changed tops with ``--record``, own
       checks, views, faults of the own checks
     - changed top +62.7 / +48.0; flat +60.2 / +59.7
     - 0
     - changed top +12.1 / +12.1; flat +10.8 / +11.5
     - 0
     - 0
     - release 1.3's change rebuilt byte for byte; five spares wired per
       top, no cell added, moved, resized or removed, 13 / 13 nets
       rerouted; both SIGNOFF PASS
   * - 025
     - release 1.4: ``signoff run --release`` on both changed tops, on run
       024's build
     - release sign-off
     - as run 024
     - 0
     - as run 024
     - 0
     - 0
     - both SIGNOFF PASS under the release bars
