Run 013: layouts in the release 1.1 outline
===========================================

These runs built both levels of both revisions in the release 1.1 outline
(partitions of 146.9 x 67.23 um, a die of 303.912 x 190.08 um) on a scratch
build folder, to judge the floorplan at placement and global route before
the clean run 014. Each layout ran on seven cores of its own at seven
threads, the base revision on cores 0 to 6 and the final on 7 to 13, as
``make signoff`` runs them, so the figures repeat there. They decided four
changes to the flow and rejected two more.

Partition
---------

The squarer partition with the checkpoint pair at the logic band's
southwest corner placed and routed with more slack than release 1.0's,
because the band under the table row is taller and the logic has less far
to go. Global routing had no overflow in either revision.

.. list-table:: Partition, worst setup slack at the slow corner (ps)
   :header-rows: 1

   * - stage
     - run 011, base / final
     - this run, base / final
   * - placement
     - +23.9 / +11.4
     - +31.5 / +11.0
   * - global route, after repair
     - -4.1 / +1.7
     - +12.2 / +14.2
   * - sign-off timing (``--only timing``, variant A below)
     - +21.2 / +11.7
     - +23.1 / +20.3

The final revision's first detailed route stopped with 24 violations after
its second call::

    Violations left: 8 Cut Spacing on V4, 8 Lef58EolKeepOut on M5, 4 Lef58SpacingEndOfLine on M5, 4 Metal Spacing on M5.

All of them sat at the lowest pins of way 0 of tables 0, 1, 2 and 4 (x =
23.28, 49.2, 75.12 and 126.96 um, y = 33.48 to 33.55 um). With the table
row now on the M4 pitch from the east, an M5 track runs 4 nm outside every
way 0 file's pin edge, and the router stacked vias from two pins 48 nm apart
on it. The top had met the same case at its base macros and closes M5 over
every register file's pin column. That code now lives in
``flow/common/pin_columns.tcl`` and both levels' global route stages call
it. Both partitions then routed with no violation.

Top
---

Review finding R22 asked whether the 45.36 um strip holds the top's wires
at five tables. Global routing of both tops ended with no overflow, at
12.4% (base) and 12.1% (final) of the routing resources used, against 8.0%
in release 1.0's larger die::

    Total          4281480        528785           12.35%             0 /  0 /  0

The strip is now about 35% used, against 20% in release 1.0.

The first final top lost 39 ps in its ECO round: the worst setup path on
the sign-off parasitics was +51.7 ps before it and +12.6 ps after. The
design rule repair had found 212 long wires and put 12 buffers on 11 of
them (``max_length*``), among them the select nets from
``u_flush.restore_distance`` to the history registers. Their wires were
laid only after the repair had timed them, and a BUFx3 and a BUFx2 on a
14 fF net added 64 and 75 ps. The limits report before the round was
empty, so the round now repairs design rules without buffering for length
(``eco_max_wire_length``, 1,000 um). The final top's ECO round then ended
at +43.7 ps in variant B below and +31.5 ps in variant D.

Clock balance between the partitions
------------------------------------

Flat skew is the latest clock pin in the die less the earliest, which is a
register file inside a partition. It adds up from the spread inside one
partition and the offset between the north and south partitions' pins.
In the first runs the north pins were 11.7 ps ahead of the south ones once
extracted: the global route stage sizes each partition leaf toward the
latest pin, and the north leaves were already at their smallest size
(BUFx8). Inside the partition, register files still led the registers'
mean by up to 54 ps, because a delay buffer moves a file by about 25 ps and
the delay loop stops within half a buffer of its aim.

.. list-table:: Flat timing at the slow corner (setup, skew) and the fast corner (hold), base / final
   :header-rows: 1

   * - variant
     - north pins against south (ps)
     - flat skew (ps)
     - flat setup (ps)
     - flat hold (ps)
   * - A: as in release 1.0
     - -11.7 / -10.5
     - 75.6 / 67.4
     - +22.5 / +12.6
     - +8.9 / +12.2
   * - B: A, with a delay buffer ahead of an early leaf at global route
     - +3.9 / +4.9
     - 75.8 / 70.3
     - +53.1 / +40.8
     - +11.9 / +12.1
   * - C: B, leaves aimed from full size
     - +6.5 / +7.0
     - 79.0 / 73.0
     - +27.7 / +42.8
     - +11.9 / +12.2
   * - D: A, register file leaves sized in the partition (kept)
     - -11.7 / -11.7
     - 73.9 / 67.3
     - +11.2 / +18.7
     - +10.9 / +12.0
   * - E: D and B together
     - +3.5 / +3.9
     - 64.6 / 66.9
     - +53.9 / -9.0
     - +12.1 / +12.2

A ran without the ECO change above, and B to E with it. In flat timing the north partitions come out about 4 ps later against
the south ones than their pins show, so a delay buffer (about 15 ps) in
front of a north leaf overshoots, and B and C moved the earliest sink
rather than the spread. C also left the base top at -3.0 ps after its ECO
round, on a path into ``u_part1``, and was dropped.

D sizes each register file's own clock leaf in the partition's global
route stage after its delay buffers, among the clock buffer sizes, to the
arrival closest to its aim. The earliest file in the base partition moved
from 128.6 to 138.2 ps behind the pin, and the spread inside a partition in
flat timing fell from 67 to 56 ps (base) and from 61 to 59 ps (final). D
keeps the top as in release 1.0, and both revisions end with 25 ps or more
of skew room.

E had the best base revision, but its final revision failed flat timing by
9 ps, from ``fl_valid`` to ``u_request.g_sequence[1].count[4]``. The north
partitions' later registers move the mean clock arrival that the port
budgets refer to, and the top's ECO round had put two hold buffers (53 ps)
on that path against a hold margin that its own view gave room for. D was
kept for run 014. The base revision's flat setup margin of +11.2 ps (into
``u_part2``'s fold registers, from ``u_flush.fs_count``) is thinner than
release 1.0's +25.1 ps, and is listed in the README.

Not run
-------

No whole sign-off run was made on these layouts; run 014 is that run.
Variants B, C and E were not taken past the flat timing check.
