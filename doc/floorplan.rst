Erice-BPU top floorplan
=======================

The top is a landscape die of about 302 x 189 um. The four partitions fill
it in two rows of two, with a channel of about 10 um between the columns and
between the rows, and the top's own logic lives in a strip about 39 um high
along the south edge. The top routes up to M7 and the partitions up to M6,
so the only top-level wires that pass over a partition are vertical M7 wires.
Everything below follows from that rule, from the size of the register file
macros and from the S2 loop, which leaves every partition, goes through the
choice and slot chain in the strip and comes back to every partition within
one cycle.

The floorplan script (``flow/top/floorplan.tcl``) reads the partition
outline from the partition's abstract and derives the rest, so the numbers
here move with the partition outline at RTL freeze.

Die
---

The partition is about 146 x 70 um at four tables per partition (the
partition's macro row and its 55% utilization set it). Two columns and the
channel give the width, and the strip, two partition rows and the channel
give the height:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - um
   * - die width
     - 146 + 10 + 146
     - 302
   * - strip height
     - 33.6 macro + 1.0 keep-out + 4.5 rows of cells, to 145 rows of 0.27
     - 39.15
   * - channel
     - 10, to 38 rows of 0.27
     - 10.26
   * - die height
     - 39.15 + 70 + 10.26 + 70, to the row grid
     - 189.5
   * - aspect ratio
     - 302 / 189.5
     - 1.59

The core is the whole die. There is no ring and no margin, because the
partitions stand flush with the west, north and east edges, and the strip
reaches the south edge. The specification's limit on channels between
partitions is 12 um, so the 10.26 um channels leave 1.7 um for snapping a
larger outline.

Partitions
----------

Partition p stands in row p / 2 and column p mod 2:

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - global tables (T = 4)
   * - ``u_part0``
     - south row, west
     - R0
     - 0 to 3
   * - ``u_part1``
     - south row, east
     - MY
     - 4 to 7
   * - ``u_part2``
     - north row, west
     - R0
     - 8 to 11
   * - ``u_part3``
     - north row, east
     - MY
     - 12 to 15

Every partition has its pins on its south edge, with the loop pins
(``match_*``, ``s2_end``, ``clk``) at the east end in its own frame. The
east column is mirrored, so all sixteen loop pin groups end up within a few
microns of the vertical channel at the middle of the die. The south row
faces the strip directly. The north row faces the horizontal channel, and
its wires reach the strip either down the vertical channel or over the
south row on M7, about 80 um in both cases. At the specification's 65 ps for
that leg, this leaves a good margin for the wire itself (an 80 um M7 wire is
about 1 kOhm and 12 fF, so the wire adds under 10 ps), and the rest pays for
the buffers that drive it.

The partitions are placed with ``place_macro``, which puts a mirrored copy's
pins back on the top's tracks. They are fixed before the rows are cut.

Strip
-----

The strip holds the whole of the top's logic, from west to east in the order
of the data flow:

#. request and prediction registers at the west edge, next to their ports;
#. both threads' 768-bit histories and the restore shifter, which are most
   of the top's cells and have no fixed place, so the placer spreads them
   over the west half;
#. the four base predictor macros in two back-to-back pairs, with a 16 um gap
   between the pairs at the middle of the die for the choice across
   partitions and the slot chain;
#. the update and flush logic above the south ports;
#. the metadata macro, 60 um east of the middle;
#. the register port and its synchronisers at the east edge, next to the
   ``cfg_*`` and ``scan_*`` ports.

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - x (um, from the middle)
     - orientation
     - pins face
   * - base, slot 0
     - fakeregfile_128x64
     - -24.7
     - R0
     - west
   * - base, slot 1
     - fakeregfile_128x64
     - -16.4
     - MY
     - the middle gap
   * - base, slot 2
     - fakeregfile_128x64
     - +8.0
     - R0
     - the middle gap
   * - base, slot 3
     - fakeregfile_128x64
     - +16.4
     - MY
     - east
   * - metadata
     - fakeregfile_64x64
     - +60.0
     - R0
     - west

All five macros stand upright on the south edge, because their pins run
along one long side on M4 and the 33.6 um height is what the strip is built
around. Placing them on the edge leaves one unbroken band of rows above
them, under the south row of partitions, which carries the horizontal
traffic from the histories to the middle and the partitions' pins. Over the
macros the top still has M5, M6 and M7.

Base macro s serves slot s, so slots 1 and 2 read straight into the middle
gap. Slots 0 and 3 face outwards and reach the gap over their partner on M5
and M6, which costs about 17 um of wire on a path that has a full cycle from
the macro's clock to the base counter's register.

Keep-outs
---------

Rows are cut 1 um around every partition and macro (``MACRO_ROWS_HALO_X``
and ``MACRO_ROWS_HALO_Y``). This keeps the macros' M4 pins and the partitions'
edge pins free for access and leaves 8.3 um of rows in each channel for the
buffers that drive the partitions' inputs. Taps are placed every 25 um in
every row, so each cell is within the kit's 30 um of a tap, also in the
short rows of the channels.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span
   * - west
     - ``req_*``, ``pred_*``
     - M4
     - within the strip
   * - south
     - ``upd_*``, ``fl_*``
     - M5
     - from 4 um east of the base macros to 4 um west of the metadata macro
   * - east
     - ``cfg_*``, ``scan_*``, ``cfg_rst_n``
     - M4
     - within the strip
   * - north, 4 um from the east corner
     - ``clk``, ``rst_n``
     - M7
     - two pins 0.5 um apart

The west and east pins stay within the strip because no horizontal wire can
cross a partition. The south pins sit between the base macros and the
metadata macro, right under the update and flush logic. Within each span the
pin placer orders the pins for wire length.

Clock entry
-----------

The core clock comes from the spine at the northeast corner, so ``clk`` and
``rst_n`` are M7 pins on the north edge over ``u_part3``. From there the
clock runs down on M7 to the horizontal channel. The clock pins of all four
partitions are at their inner ends, within about 10 um of the point where
the vertical and horizontal channels cross, so the tree can give them
matched branches from one point and hold the skew between partitions on the
loop to the specification's 40 ps. The same point is about 40 um above the
choice and slot chain, which are the top's registers on the loop. The clock
tree is a later stage than this floorplan.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - rows
     - strip and channels
   * - M5
     - vertical
     - 0.12
     - 5.4
     - strip and channels, and over the register files
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - strip and channels
   * - M7
     - vertical
     - 0.544
     - 10.8
     - the whole die, top supply pins

The M7 straps run from the south to the north edge over the partitions and
are the top's supply pins. Where they cross a partition's M6 supply pins
they drop vias onto them, so each partition is fed from above along its
whole width. The register files' M4 supply pins get vias from the M5 straps
that cross them. The vias between M6 and M7 use a cut pitch of 0.08 um in
both directions, because the default via arrays there break the cut spacing
rule.

The specification shares the 3% static drop between the levels, 1.5% inside
a partition and 1.5% at the top. The top's share covers the M7 straps and
the strip's own grid, and the partitions' current flows down the M7 straps
over at most 189 um.
