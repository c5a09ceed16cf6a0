Erice-BPU top floorplan
=======================

The top is a landscape die of about 330 x 207 um at five tables per
partition. The four partitions fill it in two rows of two, with a channel of
about 10 um between the columns and between the rows, and the top's own logic
lives in a strip about 75 um high along the south edge. The top routes up to
M7 and the partitions up to M6, so the only top-level wires that pass over a
partition are vertical M7 wires. Everything below follows from that rule,
from the size of the register file macros and from the S2 loop, which leaves
every partition, goes through the choice and slot chain in the strip and
comes back to every partition within one cycle.

The floorplan script (``flow/top/floorplan.tcl``) reads the partition outline
from the partition's abstract and derives the rest, so the numbers here move
with the partition outline at RTL freeze. Its settings are in
``flow/top/settings.tcl``.

Die
---

The partition outline is 160 x 61 um at five tables, which places the final
revision at the specification's 55% (the specification planned 160 x 76 um,
before the partitions' logic was measured). Two columns and the channel give
the width. The die is held to 1.6:1, and the strip takes the height that the
two partition rows and the channel leave, down to whole rows:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - um
   * - die width
     - 160 + 10.264 + 160
     - 330.264
   * - die height
     - 330.264 / 1.6, on the row grid
     - 206.55
   * - strip height
     - 206.55 - 61 - 10 - 61, down to whole rows
     - 74.52
   * - channel between the rows
     - what the strip's rounding leaves
     - 10.03
   * - aspect ratio
     - 330.264 / 206.55
     - 1.60

The vertical channel comes out at 10.264 um rather than 10 because the die
width must be a whole number of placement sites and the mirrored east column
must bring the partitions' M5 pins back onto the top's M5 tracks. The script
finds the first width past 330 um that does both. Both channels stay under the
specification's 12 um. There is no ring. The partitions stand flush with the
west, north and east edges, and the core starts two rows (0.54 um) above the
south edge, so that the lowest M1 and M2 rails lie inside the die.

The strip must stay at least 44.5 um high (see Strip), which the script
checks.

Partitions
----------

Partition p stands in row p / 2 and column p mod 2:

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - global tables (T = 5)
   * - ``u_part0``
     - south row, west
     - R0
     - 0 to 4
   * - ``u_part1``
     - south row, east
     - MY
     - 5 to 9
   * - ``u_part2``
     - north row, west
     - R0
     - 10 to 14
   * - ``u_part3``
     - north row, east
     - MY
     - 15 to 19

Every partition has its pins on its south edge, on M5, with the loop pins
(``match_*``, ``s2_end``) and ``clk`` in the last 24 um at the east end in
its own frame. The east column is mirrored, so all four groups of loop pins
end up within 26 um of the vertical channel at the middle of the die. The
south row faces the strip directly. The north row faces the horizontal
channel, and its wires reach the strip over the south row on M7, about 71 um.
At the specification's 65 ps for that leg the wire itself is cheap (85 um of
M7 is about 1 kOhm and 13 fF, under 10 ps), and the rest pays for the buffers
that drive it.

Strip
-----

The strip holds the whole of the top's logic, from west to east in the order
of the data flow:

#. request and prediction registers at the west edge, next to their ports
#. both threads' 768-bit histories and the restore shifter, which are most
   of the top's cells and have no fixed place
#. the four base predictor macros in two back-to-back pairs, on either side
   of a 66 um gap at the middle of the die that holds the choice across
   partitions and the slot chain
#. the update and flush logic above the south ports
#. the metadata macro, east of the south ports
#. the register port and its synchronisers at the east edge, next to the
   ``cfg_*`` and ``scan_*`` ports

The middle gap is as wide as the south row's loop pins reach (from about 134
to 196 um at five tables) plus 2 um on each side. The north row's loop wires
come down over the south row at the same places, so the choice and the slot
chain take every partition's loop pins straight from above, and the end slot
goes back up the same way. The script finds the loop pins on the placed
partitions and sets the gap from them.

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - x (um, from the middle)
     - orientation
     - pins face
   * - base, slot 0
     - fakeregfile_128x64
     - -49.8
     - R0
     - west
   * - base, slot 1
     - fakeregfile_128x64
     - -41.5
     - MY
     - the middle gap
   * - base, slot 2
     - fakeregfile_128x64
     - +33.2
     - R0
     - the middle gap
   * - base, slot 3
     - fakeregfile_128x64
     - +41.5
     - MY
     - east
   * - metadata
     - fakeregfile_64x64
     - +87.9
     - R0
     - west

All five macros stand upright at the bottom of the core, 0.576 um above the
south edge, because their pins run along one long side on M4 and the 33.6 um
height is what the strip is built around. The bottom edge is a multiple of
the M4 pitch, which puts every macro pin on an M4 track. Base macro s serves
slot s, so slots 1 and 2 read straight into the middle gap. Slots 0 and 3 face
outwards and reach the gap over their partner on M5 and M6. That costs about
17 um of wire on the base counter's way to the choice, which starts at the
macro's read data (about 240 ps after the clock), well ahead of the
partitions' match outputs (about 470 ps).

The strip height is set by the wires that cross the macros, not by the
macros alone. Over a macro the top has only M6 for horizontal wires, so a
pair of base macros is a wall across the strip, and every horizontal wire
past it must use M6 over the macros or the band of rows above them. About
850 nets cross the middle of the strip, mostly between the histories and the
logic around the choice. With a 39 um strip and M6 straps every 5.4 um,
global routing of the first placed top at four tables left 4,462 gcell edges
short of tracks, all of them at the macros and beside them. M6 straps every
10.8 um brought that to 1,514, and a 44.55 um strip to none, so 44.5 um is
the strip's least height. With the shorter partitions the 1.6:1 die leaves
74.52 um, and the strip's utilization falls to about 14%.

Keep-outs
---------

Rows are cut 1 um around every partition and macro, which keeps the macros'
M4 pins and the partitions' edge pins free for access.

The channels hold no cells. Their rows and taps are removed, and a placement
blockage over everything north of the strip keeps the global placer out, so
the channels carry wires on every layer and nothing else. A cell in the
vertical channel can reach the strip or a partition's pins only by a jog
over a partition, where the top has no horizontal layer. In the first
placement with rows there, the placer filled the vertical channel with
restore shifter cells, and global routing ran horizontal wires over the
partitions. Cells in the horizontal channel split the loop logic between the
strip and the channel. In a placement with rows there, the worst loop path
crossed between the strip and the channel four times, 85 um each, and the
loop missed by 75 ps in flat timing. With the channels empty, the same
partitions gave 72 ps of slack. The wires to the north row are about 71 um of M7,
which the strip's buffers drive without repeaters.

Taps are placed every 25 um in every row, so each cell is within the kit's
30 um of a tap, and they double as end caps, so every row piece beside a
macro has a tap at both ends.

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
     - 30 um, from 4 um east of the base macros to 4 um west of the metadata
       macro
   * - east
     - ``cfg_*``, ``scan_*``, ``cfg_rst_n``
     - M4
     - within the strip
   * - north, 6 um from the east corner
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
clock runs down on M7 over the east column to the strip. The clock pins of
all four partitions are within 2 um of the vertical channel. The south row's
stand at the top of the strip, right above the middle gap, and the north
row's 71 um further up the channel. Since the channels have no rows, the
tree's buffers stand in the strip, and the tree reaches the north row's pins
on M7 wires as long as those of the loop. Matched branches from the middle
gap then hold the skew between partitions on the loop to the
specification's 40 ps.

Clock tree
----------

The top's tree serves three kinds of clock pin: about 2,300 registers and
clock gates of the top, the top's five register files, and the clock pins of
the four partitions. Each partition brings its own tree behind its pin, and
clocks its register files well ahead of its registers:

.. list-table::
   :header-rows: 1

   * - behind the partition's pin, slow corner (ps)
     - base
     - final
   * - register files, earliest
     - 125
     - 126
   * - registers, mean
     - 193
     - 193
   * - registers, latest
     - 203
     - 204

Flat skew is measured from the ``clk`` port to every register and register
file in the die, so a partition alone spends about 80 ps of the 100 ps
allowed. The top therefore puts its own sinks inside that spread rather than
beside it. We aim the top's registers at its middle, 164 ps after the
partition pins at the slow corner, and read both edges from the partition
flow's clock report (``final.clock.rpt``), so the aim follows the partition.

The tree is built in three parts by ``flow/top/cts.tcl``, with the settings
in ``flow/top/settings.tcl``:

#. The tree builder clocks the top's registers alone, from the port at the
   northeast corner, with SLVT buffers and a skew bound of 20 ps. The
   register files and the partitions are taken off the clock net first.
   The tree is 9 to 11 levels deep, mostly for the 135 um climb from the
   port down to the strip and for the clock gates.
#. Each top register file gets a leaf buffer of its own, hung on the
   ungated branch of the register tree that clocks it closest to 15 ps ahead
   of the registers' mean arrival. A leaf that stays more than 10 ps early
   gets delay buffers in front of it.
#. The partitions get a trunk of their own, which leaves the register tree
   after its first buffer. One trunk buffer at the top of the strip under
   the middle of the die drives four leaf buffers, one per partition. The
   north row's leaves stand in the strip as well and drive their pins 71 um
   up the vertical channel. Each leaf is sized (BUFx8, BUFx12f or BUFx16f,
   SLVT) so that its pin sees the same edge as the latest one, and a leaf
   that stays more than 5 ps early gets a delay buffer in front.

Last, whichever side is early gets a chain of BUFx4 delay buffers at its
root, one at a time, until the top's registers are within half a buffer of
the aim. Both revisions needed one, the base revision on the register side
and the final revision on the partition side.

The leaves are not made smaller than BUFx8, because the partition's own
tree turns a slow edge at its pin into insertion that the pin's arrival does
not show. With BUFx2 leaves on the north row the pins matched within 3 ps at
the top, and the north partitions were still 13 ps late in flat timing.
After global routing the leaves are sized once more on the routes'
parasitics, because the router takes the north wires up the channel on
other layers than the estimate assumes.

Measured on the routed top with extracted parasitics (arrivals midway
between early and late, ps):

.. list-table::
   :header-rows: 1

   * - sinks
     - base, slow
     - base, fast
     - final, slow
     - final, fast
   * - partition clock pins
     - 140 to 148
     - 95 to 99
     - 166 to 173
     - 111 to 114
   * - top registers
     - 302 to 322
     - 193 to 205
     - 311 to 335
     - 198 to 211
   * - top register files
     - 296 to 300
     - 188 to 196
     - 305 to 327
     - 197 to 215

The partition pins spread by up to 8 ps at the top, but in flat timing,
where the edge at each pin counts too, the four partitions come within 4 ps
of each other. Flat timing at the slow corner gives these figures against
the specification's limits:

.. list-table::
   :header-rows: 1

   * - revision
     - insertion delay (ps)
     - skew (ps)
     - earliest sink
     - latest sink
   * - base
     - 371.0
     - 89.5
     - a register file in ``u_part2``
     - a register in ``u_part0``
   * - final
     - 398.4
     - 88.7
     - a register file in ``u_part3``
     - a register in ``u_part0``

Routing
-------

The top routes signals and clocks on M2 to M7. Two details of the strip
matter there. The back-to-back register files stand 64 nm apart rather than
abutted, because their full-area obstructions on M1 to M3 would otherwise
lie 10 nm apart and break the spacing rule. Where an M5 track runs right
over a register file's pin column, the router lands vias on the pins, and
their M4 enclosure comes within the end-of-line spacing of the macro's own
M4 supply stripes. The two base macros that face the middle gap had their
pin columns under such tracks and gave about 740 markers. The global route
stage therefore closes M5 over every register file's pin column, so that
each pin is reached along M4, and detailed routing ends with no marker.

The clock and reset pins stand 6 um from the east corner, between two M7
supply straps. With the first strap pitch of 10.8 um, at 4 um the clock pin
touched the strap at 326 um and the router found no access to either pin.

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
     - strip
   * - M5
     - vertical
     - 0.12
     - 5.4
     - strip
   * - M5
     - vertical
     - 0.12
     - 2.16
     - over the register files
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - strip
   * - M7
     - vertical
     - 0.544
     - 5.4
     - the whole die, top supply pins

The M7 straps run from the south to the north edge over the partitions and
are the top's supply pins. Where they cross a partition's M6 supply pins
they drop vias onto them, so each partition is fed from above along its
whole width. The straps stand every 5.4 um. The partitions lie 170.264 um
apart, which is no whole number of pitches, so the R0 and the mirrored
copies meet the straps at different points. The offset of 1.056 um gave the
lowest worst drop of the four: a stripe's ends lie 0.7 to 5.2 um from the
nearest via array.
The register files' M4 supply pins get vias from M5 straps every 2.16 um, as
in the partition, which join the M6 straps. M6 straps are only needed to join M5 to M7, so they stand
twice as far apart as M5 to leave M6 to the wires over the macros. The vias
between M6 and M7 use a cut pitch of 0.08 um in both directions, because the
default via arrays there break the cut spacing rule.

The specification shares the 3% static drop between the levels, 1.5% inside
a partition and 1.5% at the top. Sign-off feeds the top at its M7 pins, so
the top's share covers the strip's own grid and the partitions' M6 stripes
between the via arrays. How each is measured, and why the partitions' share
is taken by a check of our own, is in the Erice-BPU checks beyond sign-off,
section Partition pin drop.
