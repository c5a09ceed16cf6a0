Run 006: RTL freeze and the final outline
=========================================

The RTL of both revisions is frozen as it stands since commit ``fa711be``,
after the first full pass reached GDS at both levels. The partitions' whole
sign-off runs (run 007) measured the final revision's area on its routed
layout, which sets the outline.

.. list-table:: Partition area at sign-off, five tables
   :header-rows: 1

   * - figure
     - base
     - final
   * - synthesized cells
     - 8,936
     - 10,957
   * - placed cells (no fill or taps)
     - 10,518
     - 12,976
   * - cell area
     - 1,585.1 um2
     - 1,946.7 um2
   * - macro area (10 of 128 x 64, 2 of 64 x 64)
     - 3,277.1 um2
     - 3,277.1 um2
   * - core area
     - 9,436.8 um2
     - 9,436.8 um2
   * - utilization (cells, taps and macros over the core)
     - 52.3%
     - 56.1%

Cells, taps and macros of the final revision take 5,296 um2, so exactly
55% would need a core of 9,629 um2, a partition of about 160 x 61.7 um. The
outline stays at 160 x 61 um, which gives 56.1%, one point over the target
and inside the ±2 points that the targets check allows, because the macro
row fixes the width and the height moves in whole rows of 0.27 um. The base
revision sits 3.8 points lower in the same outline, as planned.

.. list-table:: Die from that outline
   :header-rows: 1

   * - item
     - value
   * - die
     - 330.264 x 206.55 um, 1.599:1
   * - strip along the south edge
     - 74.52 um
   * - channel between the columns
     - 10.264 um
   * - channel between the rows
     - 10.03 um

The channels stay under the specification's 12 um. The die's width is two
partitions and the column channel on the site and track grids, and its
height follows from the 1.6:1 ratio, which leaves the strip 74.5 um where
the plan had 39 um, because the partitions came out shorter than planned.
The targets check reads these figures from the routed layouts of both
revisions and passes them.
