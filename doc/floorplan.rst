Erice-BPU floorplan
===================

The die is a landscape rectangle of 303.9 x 190.1 um at 1.6:1. The four
partitions fill it in two rows of two, with a channel of about 10 um between
the columns and between the rows, and the top's own logic lives in a strip
45.4 um high along the south edge. The top routes up to M7 and the partitions
up to M6, so the only top-level wires that pass over a partition are
vertical M7 wires. Everything below follows from that rule, from the size of
the register file macros and from the S2 loop, which leaves every partition,
goes through the choice and slot chain in the strip and comes back to every
partition within one cycle.

Release 1.0 had partitions of 160 x 61.83 um, set by a row of six register
file pairs, in a die of 330.264 x 206.55 um (68,216 um2). The 1.6:1 ratio then
left a strip of 72.6 um that was 14% used. Release 1.1 keeps the partition's
core area and makes it squarer, which narrows the die and takes the surplus
out of the strip.

The floorplan scripts (``flow/part/floorplan.tcl`` and
``flow/top/floorplan.tcl``) find the macros and pins by name and derive the
positions below from the outlines. Their settings are in
``flow/part/settings.tcl`` and ``flow/top/settings.tcl``.

Die
---

Four constraints set the sizes:

#. The partition's core must hold its cells at the specification's 55% in
   the final revision, with the base revision about four points lower. The
   routed cells, taps and register files of run 011 take 5,287.3 um2
   (final) and 4,951.8 um2 (base). Cores of 9,613 to 9,701 um2 put the
   final revision between 54.5% and 55.0% and the base between 51.0% and
   51.5%, each within half a point of 55% and 51%.
#. The core is whole rows of 0.27 um and the register files stand on the M4
   pitch of 0.048 um, as in release 1.0.
#. The strip must be at least 44.5 um high (see Strip).
#. The die is held to 1.6:1 and must stay within 58,000 um2, so its width
   is at most the square root of 58,000 x 1.6, 304.6 um, and a partition is
   at most (304.6 - 10) / 2 = 147.3 um wide.

A wider partition is shorter, which leaves more of the die's height to the
strip, so the partition takes nearly the whole width that the die allows.
At 245 rows (a core 66.15 um high) and 2,700 sites (145.8 um), the core is
9,644.7 um2, about that of release 1.0 (9,651 um2), and the partition is the
core plus a 0.54 um margin on every side (0.56 um at the east, where the
width does not end on a site):

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - um
   * - partition
     - 145.8 + 1.1 by 245 x 0.27 + 2 x 0.54
     - 146.9 x 67.23
   * - die width
     - 146.9 + 10.112 + 146.9
     - 303.912
   * - die height
     - 303.912 / 1.6, up to whole rows
     - 190.08
   * - strip height
     - 190.08 - 67.23 - 10 - 67.23, down to whole rows
     - 45.36
   * - channel between the rows
     - what the strip's rounding leaves
     - 10.26
   * - die area
     - 303.912 x 190.08
     - 57,767.6 um2
   * - aspect ratio
     - 303.912 / 190.08
     - 1.599

The vertical channel comes out at 10.112 um rather than 10 because the die
width must be a whole number of placement sites and the mirrored east
column must bring the partitions' M5 pins back onto the top's M5 tracks. The
top's script takes the first width past 303.8 um that does both, in steps
of 0.432 um. The next narrower partition that keeps the strip at 44.5 um
would need 246 rows and would gain nothing in die area, and one row more
in height costs 0.27 um of strip. The die is 15.3% smaller than release
1.0's. Both channels stay under the specification's 12 um. There is no ring.
The partitions stand flush with the west, north and east edges, and the
core starts two rows (0.54 um) above the south edge, so that the lowest M1
and M2 rails lie inside the die.

With run 011's cell areas the new core gives 54.8% (final) and 51.3% (base).
The routed layouts of run 014 came out at 55.05% and 51.13%, and those of
release 1.2, with their spare cells, at 55.49% and 51.49% (run 017).

The partition keeps five tagged tables, the count that trial synthesis chose
within the architects' three to five (run 001), so each partition has 12
register files and the die 53, where the requirements' estimate at four
tables was 45.

Partition
---------

Each partition holds ten 128x64 register files for its five tables, two
64x64 checkpoint register files, and about 2,000 um2 of standard cells. A
register file stands upright, because its pins run along one long side on
M4, so it needs 8.36 um of width and 33.6 um of height (28 um for the
checkpoint files).

.. list-table::
   :header-rows: 1

   * - group
     - place (partition frame, R0)
     - x of west edges (um)
     - y (um)
     - orientation
   * - table t, way 0
     - north row, table t's west half
     - 14.928 + 25.92 t
     - 32.544
     - MY
   * - table t, way 1
     - north row, table t's east half
     - 32.288 + 25.92 t
     - 32.544
     - R0
   * - checkpoint 0
     - logic band, southwest corner
     - 2.54
     - 0.576
     - MY
   * - checkpoint 1
     - logic band, southwest corner
     - 19.9
     - 0.576
     - R0

The tables stand in one row along the north edge, a keep-out below the
core's top edge. Keep-outs are 1 um at the sides of a register file and
0.54 um (two rows) above and below it, and a keep-out that reaches past the
core's edge is cut off there. Each table's two ways face each other across a 9 um
channel that holds that table's compares, and the pairs stand back to back,
0.2 um apart, so five pairs take 129.4 um. In release 1.0 the checkpoint pair
stood at the west end of the same row, and the row set the partition's
width at 160 um. The checkpoint files are off the loop: they are written
with the folded histories of a predicted block and read back only at a
flush. They now stand in the logic band instead, at its southwest corner,
facing each other across a 9 um channel of their own. The band is 31.46 um
high, from the core's bottom edge to the table row's keep-out. A 28 um file
stands 0.036 um above the core's edge, and ten rows (2.7 um) remain between
its keep-out and the table row's, which join the rows beside the checkpoint
pair to the band.

The table row is aligned to the east end of the core, 2 um inside it, so
table 4 stands over the loop pins as before, and the rows that the row
leaves free (13.4 um wide, from the core's edge to table 0's keep-out) are
at the west end, above the checkpoint pair. That west end
now holds the checkpoint logic, off the loop, and everything on the loop
keeps its release 1.0 distances to the loop pins.

All pins stay on the south edge on M5. The loop pins (``match_*``,
``s2_end``) and ``clk`` take the last 24 um at the east end, from 120.9 to
144.9 um. The other 301 signal pins take the south edge from 2 um east of
the checkpoint pair's keep-out (31.3 um) to 120.9 um, about 0.3 um a pin,
since a pin under the checkpoint pair would reach the band only over the
register files. The final revision takes the base revision's pin file.

The logic band under the row holds the hashes, folds, best match, update
and checkpoint logic, as in release 1.0. It is 5.5 um taller and 13 um
narrower than before, and the channels between the ways are unchanged.

Strip
-----

The strip holds the whole of the top's logic, from west to east in the order
of the data flow:

#. request and prediction registers at the west edge, next to their ports
#. both threads' 768-bit history registers (the 640-bit global history and
   128 older bits kept for restores) and the restore shifter, which are most
   of the top's cells and have no fixed place
#. the four base predictor macros in two back-to-back pairs, on either side
   of a 66 um gap at the middle of the die that holds the choice across
   partitions and the slot chain
#. the update and flush logic above the south ports
#. the metadata macro, east of the south ports
#. the register port and its synchronisers at the east edge, next to the
   ``cfg_*`` and ``scan_*`` ports

The middle gap is as wide as the south row's loop pins reach (from 120.9 to
183.0 um) plus 2 um on each side to the macros, which leaves 64.2 um of rows
between their keep-outs. The north row's loop wires come down over
the south row at the same places, so the choice and the slot chain take
every partition's loop pins straight from above, and the end slot goes back
up the same way. The script finds the loop pins on the placed partitions and
sets the gap from them.

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - x (um)
     - orientation
     - pins face
   * - base, slot 0
     - fakeregfile_128x64
     - 102.06
     - R0
     - west
   * - base, slot 1
     - fakeregfile_128x64
     - 110.484
     - MY
     - the middle gap
   * - base, slot 2
     - fakeregfile_128x64
     - 185.058
     - R0
     - the middle gap
   * - base, slot 3
     - fakeregfile_128x64
     - 193.482
     - MY
     - east
   * - metadata
     - fakeregfile_64x64
     - 239.922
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
the strip's least height. That die was 302 um wide, as wide as this one,
but its partitions had four tables, not five. The 45.36 um strip leaves 33
rows (8.9 um) between the macros' keep-outs and the partitions'. Over a base
pair it has about 1,140 horizontal tracks (M6 over the macros, M2, M4 and M6
above them), 4% more than the 44.55 um strip had. If the 850 crossing nets
grow with the table count, that leaves about 100 tracks for the rest, so the
first top in this outline is judged at global route before anything else.
Should the strip overflow there, it takes its height from the horizontal
channel, which carries only the north row's pin wires up to M7, rather than
from the die's width.

The strip's core is 303.9 x 44.8 um, 13,621 um2. Its register files take
1,358 um2, and the top's cells took about 3,400 um2 at placement in release
1.0, so the strip is about 35% used, against 20% (14% in cells alone) in
release 1.0. The targets
check reports the figure of each routed top.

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
partitions gave 72 ps of slack. The wires to the north row are about 77.5 um of M7,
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
     - two pins 0.512 um apart (eight M7 tracks)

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
row's 77.5 um further up the channel (71 um in release 1.0). Since the channels have no rows, the
tree's buffers stand in the strip, and the tree reaches the north row's pins
on M7 wires as long as those of the loop. Matched branches from the middle
gap then hold the skew between partitions on the loop to 40 ps, our own
share of the specification's 100 ps.

Clock tree
----------

The top's tree serves three kinds of clock pin: about 2,300 registers and
clock gates of the top, the top's five register files, and the clock pins of
the four partitions. Each partition brings its own tree behind its pin, and
clocks its register files ahead of its registers (run 017; the registers
include the spare flops):

.. list-table::
   :header-rows: 1

   * - behind the partition's pin, slow corner (ps)
     - base
     - final
   * - register files, earliest
     - 138.4
     - 153.0
   * - registers, mean
     - 179.5
     - 197.8
   * - registers, latest
     - 195.2
     - 214.7

The register files' lead is useful skew. Their inputs need about 50 ps of
hold time at every corner, and each picosecond of lead at the fast corner
is a picosecond less of hold padding on each of some 1,700 register file
inputs per partition. Their read data feeds the match outputs and the S2 loop, which
gains the lead as well. The partition's tree stage hangs each register file
on the branch that clocks it closest to 25 ps ahead of the registers' mean
at the fast corner. At the slow corner that lead grew to 45 to 75 ps, and
with it the flat skew, since flat skew is measured from the ``clk`` port to
every register and register file in the die: 90 and 89 ps against the
specification's 100 ps (run 010). The global route stage therefore delays
each register file behind BUFx4 buffers of its own until, on the global
routes, it leads the registers' mean by about 35 ps at the slow corner
(``macro_clock_lead_slow``). One delay buffer moves a file by about
25 ps, so the loop stops up to 12 ps short of its aim, and the earliest file
sets the flat skew. The file's own leaf buffer is therefore sized last, among
BUFx4 to BUFx16f, to the arrival closest to the aim. That took the earliest
file of the base partition from 128.6 to 138.2 ps behind the pin, and
keeps 14 to 18 ps of the lead at the fast corner (run 013).

The port budgets are measured from the mean arrival at the registers, and
most of the die's registers are the partitions'. We therefore aim the top's
registers at the partitions' registers' mean, 179.5 and 197.8 ps after the
partition pins at the slow corner (run 017), read from the partition flow's clock
report (``final.clock.rpt``), so the aim follows the partition. Run 010 aimed
them at the middle between the partitions' register files and registers,
which clocked them about 55 ps before the partitions' registers in flat
timing and left the input paths from the branch unit 8 ps of setup slack.

The tree is built in three parts by ``flow/top/cts.tcl``, with the settings
in ``flow/top/settings.tcl``:

#. The tree builder clocks the top's registers alone, from the port at the
   northeast corner, with SLVT buffers and a skew bound of 20 ps. The
   register files and the partitions are taken off the clock net first.
   The tree is 9 to 11 levels deep, mostly for the 145 um climb from the
   port down to the strip and for the clock gates.
#. Each top register file gets a leaf buffer of its own, hung on the
   ungated branch of the register tree that clocks it closest to 15 ps ahead
   of the registers' mean arrival. A leaf that stays more than 10 ps early
   gets delay buffers in front of it.
#. The partitions get a trunk of their own, which leaves the register tree
   after its first buffer. One trunk buffer at the top of the strip under
   the middle of the die drives four leaf buffers, one per partition. The
   north row's leaves stand in the strip as well and drive their pins 77.5 um
   up the vertical channel. Each leaf is sized (BUFx8, BUFx12f or BUFx16f,
   SLVT) so that its pin sees the same edge as the latest one, and a leaf
   that stays more than 5 ps early gets a delay buffer in front.

Last, whichever side is early gets a chain of BUFx4 delay buffers at its
root, one at a time, until the top's registers are within half a buffer of
the aim. The final revision needed two on the register side, the base
revision none.

The leaves are not made smaller than BUFx8, because the partition's own
tree turns a slow edge at its pin into insertion that the pin's arrival does
not show. With BUFx2 leaves on the north row the pins matched within 3 ps at
the top, and the north partitions were still 13 ps late in flat timing.
After global routing the leaves are sized once more on the routes'
parasitics, because the router takes the north wires up the channel on
other layers than the estimate assumes.

Measured on the routed top with extracted parasitics (arrivals midway
between early and late, ps, run 017):

.. list-table::
   :header-rows: 1

   * - sinks
     - base, slow
     - base, fast
     - final, slow
     - final, fast
   * - partition clock pins
     - 155 to 159
     - 104 to 108
     - 151 to 161
     - 100 to 108
   * - top registers
     - 316 to 340
     - 203 to 225
     - 341 to 369
     - 219 to 246
   * - top register files
     - 312 to 322
     - 205 to 215
     - 325 to 341
     - 213 to 226

Once routed, the north row's pins came out 10 to 12 ps ahead of the south
row's at the smallest leaf (BUFx8), although the tree's estimate had matched
them (runs 013 and 016): the router takes the climb up the channel on M6
and M7, where the estimate prices it on M5, and the estimate put the north
pins 17 ps later than the routes did. In flat timing a north partition's
registers come out about 4 ps later against the south ones than its pin
shows, behind the slower edge at the end of the climb. Since release 1.2
the tree therefore aims the north pins 13 ps after the south ones on its
estimate (``north_clock_estimate``), which gives each north leaf a BUFx4
delay buffer in front and a BUFx12f leaf, and global routing sizes the
leaves again with the north pins aimed 4 ps ahead of the south ones
(``north_clock_offset``). Because the offset is set when the tree is
built, the top's registers and the delay chain at the root are aimed at the
partitions' mean as it will be. Run 013 had added the delay buffer at global
route instead, after the top's registers were aimed; the final revision's
hold repair then padded a branch unit input against the moved mean, and
flat timing failed by 9 ps. In run 016 the north pins came out 4.5 ps
(base) and 4.7 ps (final) after the south ones once extracted, and the
flat setup margin rose from -8.3 to +41.7 ps in the base revision, whose
worst path had run into a north partition.

Flat timing at the slow corner gives these figures against the
specification's limits (run 017):

.. list-table::
   :header-rows: 1

   * - revision
     - insertion delay (ps)
     - skew (ps)
     - earliest sink
     - latest sink
   * - base
     - 375.8
     - 68.5
     - a register file in ``u_part1``
     - a spare flop in ``u_part3``
   * - final
     - 398.1
     - 81.0
     - a register file in ``u_part1``
     - a register in ``u_part3``

The base revision keeps 31.5 ps of room under the limit, more than the
25 ps that we aim at; the final revision keeps 19.0 ps. Its north pins came
out 4 and 10 ps after the south ones once extracted, though global routing
had aimed them 4 ps ahead, and ``u_part3``'s registers are the latest in
the die. Release 1.1 left 26.1 and 32.7 ps, release 1.0 28.8 and 22.6 ps.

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
The partition does the same since release 1.1 (``flow/common/pin_columns.tcl``).
Its east-aligned table row put an M5 track 4 nm outside every way 0 file's
pin edge, and 24 markers stayed there after two detailed routes (run 013).

The clock and reset pins stand in the middle of a gap between two pairs of
M7 supply straps, the gap nearest 6 um from the east corner, eight M7
tracks apart. At 4 um from the corner, with the first strap pitch of
10.8 um, the clock pin touched a strap and the router found no access to
either pin.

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
     - 0.544, VDD and VSS 0.072 apart
     - 5.414
     - the whole die, top supply pins

The M7 straps run from the south to the north edge over the partitions and
are the top's supply pins. Where they cross a partition's M6 supply pins
they drop vias onto them. The sign-off command's drop analysis places a
partition's whole current at the partition's centre line on each M6 supply
stripe, so the current there runs along the stripe to the nearest via
array. With straps every 5.4 um at a fixed offset the R0 partitions' centre
lines fell 2.3 um from the nearest VDD strap, and the drop there was 5%
(runs 007 and 008). The grid is now set from the placed partitions
(``flow/top/straps.tcl``): VDD and VSS straps stand in pairs at the least
spacing of wide M7, with the gap of one pair on the west column's centre
line, and the pitch divides the 157.012 um between the two columns' centre
lines into 29 steps, 5.414 um each. So every copy, R0 and mirrored alike,
has a VDD and a VSS via array 0.308 um either side of its centre line on
every M6 stripe (0.006 um off at the east column). Inside the partition the
M6 supply stripes are 0.416 um wide, the widest that the register file pins
under them allow (0.544 um left 46 router violations there).

The register files' M4 supply pins get vias from M5 straps every 2.16 um, as
in the partition, which join the M6 straps. M6 straps are only needed to
join M5 to M7, so they stand twice as far apart as M5 to leave M6 to the
wires over the macros. The vias between M6 and M7 use a cut pitch of
0.08 um in both directions, because the default via arrays there break the
cut spacing rule.

The specification shares the 3% static drop between the levels, 1.5% inside
a partition and 1.5% at the top. Sign-off feeds the top at its M7 pins, so
the top's share covers the strip's own grid and the partitions' M6 stripes
between the via arrays. With the straps astride the centre lines, sign-off's worst drop at the top
is 1.00% in the base revision and 1.01% in the final, at ``u_part1``
(run 017; the same in release 1.1, 1.24% and 1.25% in release 1.0, and 5.0%
in runs 007 and 008).
The Erice-BPU checks beyond sign-off, section Partition pin drop, give the
same share with each partition's current spread along its stripes.

Spare cells
-----------

Once a release's base layers are fixed, a functional change (a fix found
late in verification, or a control bit added to the registers) can only be
made without new base layers if the cells that it needs already stand in
the layout. Both levels of both revisions therefore carry groups of spare
cells spread through their logic, with every input tied and every output
open, from release 1.2 on. A change in metal disconnects a spare's inputs
from their tie, wires them to the logic, and takes its output to the loads.
The spares are made by their own stage, ``flow/common/spares.tcl``, after
the first global placement and the scan stitching and ahead of detailed
placement and the clock tree, with the settings in
``flow/part/settings.tcl`` and ``flow/top/settings.tcl``.

Mix
~~~

A group holds the kinds of cell that the design's own control and compare
logic is built of, in RVT, the threshold voltage of most of that logic. The
partition's registers are all SDFHx1 scan flops with a synchronous reset,
made by an AND gate ahead of D; the top's reset synchronisers are
DFFASRHQNx1, with an asynchronous reset, so the top's groups carry one of
those as well.

.. list-table:: One group
   :header-rows: 1

   * - cell
     - partition
     - top
     - use in a change
   * - SDFHx1
     - 2
     - 2
     - a register bit, as the registers are built (scan pins tied off)
   * - DFFASRHQNx1
     - 0
     - 1
     - a bit with an asynchronous reset, as the reset synchronisers are
   * - AND2x2
     - 2
     - 2
     - the synchronous reset ahead of D, gating a control path
   * - AO22x1
     - 1
     - 1
     - the write-enable hold mux, a read-back mux
   * - AO21x1, OA21x2
     - 1 each
     - 1 each
     - and-or and or-and terms: read-back into an OR tree, a term into a
       match or a valid
   * - XOR2x2, XNOR2x2
     - 1 each
     - 1 each
     - a compare bit
   * - OR2x2, NAND2x1, NOR2x1
     - 1 each
     - 1 each
     - two-input terms
   * - INVx1
     - 2
     - 2
     - the flop's Q from its QN, a polarity
   * - BUFx2
     - 1
     - 1
     - a wire that needs a repeater or more drive
   * - TIELOx1, TIEHIx1
     - 1 each
     - 1 each
     - the group's ties; a constant for a change
   * - cells, area
     - 17 cells, 2.06 um2
     - 18 cells, 2.44 um2
     -

One group builds a register bit with its reset, read-back and gating on two
control paths: the SDFHx1 holds the bit, an INVx1 gives Q from QN, the AO22x1
and the other INVx1 hold it while the write enable is low, an AND2x2 clears
it on reset, the AO21x1 ORs it into a read-data bit under its select, and
the second AND2x2 and the NOR2x1 gate two control paths with it (the QN pin
serves where a path needs the bit inverted). A two-bit term added to a
compare takes the XOR2x2 and the XNOR2x2 for the bits, the NOR2x1 or the
AND2x2 to join them, and the OA21x2 or the AO21x1 to fold the term into the
existing match. A change that needs more, two register bits or a wider
compare, takes a second group nearby.

Number and pattern
~~~~~~~~~~~~~~~~~~

The stage finds each level's logic regions by query from the macros and the
rows: in the partition the logic band between the core's south edge and the
table row's keep-out, and the compare channels between the two ways of each
table (the gaps between neighbouring register files at least 5 um wide:
the back-to-back pairs leave none); at the top the strip below the
partitions. Each region gets the fewest groups on a regular grid that leave
no point of it farther than the reach from a group's centre (Manhattan).
Each group is packed into three rows of free sites at the place nearest its
grid point where it covers no keep-out of a register file or a partition,
no tap and no other group. The channels between the partitions have no rows
and get none.

The reach is set by the longest wire that a change in metal should need,
and by the area that the final revision's utilization leaves. A spare 25 um
from the cell that it joins puts about 25 um of wire on either side of it:
4.3 fF on the platform's mean signal layer (0.173 fF/um), which an x1 gate
drives some 28 ps slower at the slow corner (INVx1, RVT, 6.4 ps/fF) than a
nearby load. That is 2.4% of the 1,176 ps period, within what most control
and compare paths of the partition and the strip keep. A shorter reach
costs area: at 20 um the partition needs 12 groups in the band and 10 in
the channels, 45 um2 or 0.47 points of its core, and the final revision,
at 55.05% in release 1.1, would pass 55.5%. At 25 um it needs 13, 0.28
points.

.. list-table::
   :header-rows: 1

   * - level
     - region (um)
     - grid
     - groups
   * - partition
     - logic band, 145.8 x 31.5
     - 8 x 1
     - 8
   * - partition
     - compare channels, 7.0 x 33.6 each, five
     - 1 x 1 each
     - 5
   * - top
     - strip, 303.9 x 43.8
     - 11 x 2
     - 22

The grid point of one band group falls in the 9 um channel between the two
checkpoint register files at the band's southwest corner, which is logic
band too, and it stands there. The top's groups find free sites within
0.2 um of their grid points beside the strip's register files.

Clock pins
~~~~~~~~~~

The spare flops' clock pins join the clock tree now, not at the change. A
flop left on a tie until the change would join the tree in metal alone: it
could hang only on an existing leaf net, with no new or larger buffer, in a
tree that the sign-off command holds to its skew and slew limits, and the
change would have to close timing on a clock that nobody had balanced. Joined
now, every register of the layout is clocked, as the flow's stage checks and
the sign-off command's clock checks want it, and a change wires only a
flop's data pins. The cost is the clock pins' share of the tree's power: 26
pins in a partition and 66 at the top, against some 1,600 to 2,000 and
2,300 registers.

The spare stage puts each spare flop's clock pin on the level's clock net.
At the top the tree builder then clocks them as it clocks the registers: in
the strip every group stands among registers, and the registers' spread was
25.1 and 28.9 ps with them, against 32.5 and 22.3 ps in release 1.1 (run
016). In the partition it does not. As sinks of the tree builder, the flops
in the compare channels and at the empty east end of the band, far from any
register, lengthened the partition's tree: the registers' spread at the
tree stage grew from 16 and 19 ps to 27 and 36 ps, and the routed partition
lost 10 to 18 ps of setup (run 016). So the partition's tree stage takes the
spare flops off the clock net while the tree is built, as it does the
register files, and then hangs each on the leaf net of the ungated tree that
clocks the register nearest to it (``flow/common/spare_clocks.tcl``,
``spare_flops_in_tree``), as one more load of about 0.6 fF. Hung so at the
top too, the flops at the strip's west end, where the nearest ungated leaf
was far away, came 30 ps late, and the flat skew reached 105.9 ps against
the limit of 100. Either way a spare flop is clocked behind no clock gate.
At the top all spare flops are on ``clk``; a change in the ``cfg_clk``
domain moves a spare flop's clock pin to a ``cfg_clk`` leaf in metal, whose
10 ns period leaves room for that.

Each spare stands LOCKED, so that no later legalisation moves it. The gates
and tie cells, and their tie nets, are dont_touch, so that no repair, the
ECO round included, resizes, buffers or removes them. The flops are not
dont_touch, because the tree builder must reconnect their clock pins and
refuses to on a dont_touch cell; nothing else reaches them, since their
data and scan pins are tied and their outputs are open. The stage writes
its plan (``spares.txt``: each spare's cell, place and orientation), and the
spare report check (Erice-BPU checks beyond sign-off, section Spare report)
holds each routed level to it.

Area
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - spare cells
     - area (um2)
     - utilization
   * - partition
     - 221
     - 26.7
     - +0.28 points of the core (9,644.7 um2)
   * - top
     - 396
     - 53.6
     - +0.39 points of the strip's core (13,621 um2)

Run 017 gave these routed utilizations, against release 1.1's run 014: the
partition 51.49% and 55.49% (51.13% and 55.05%), the strip 36.86% and
36.76% (35.94% and 36.53%). The rest of the change is the flow's own: the
ECO round's hold buffers, and the top's setup repair to a 20 ps margin.
