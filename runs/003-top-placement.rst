Run 003: top placed with the partitions as abstracts, and the loop timed flat
==============================================================================

Both revisions of ``bpu_top``, placed with the four partitions as
abstracts of run 002's placed partitions, and the S2 loop timed across the
hierarchy. Flow at commit ``12a70d1``; ``make top-report-base
top-report-final``.

.. image:: images/003-bpu_top-final-placed.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - die
     - 330.264 x 206.55 um (1.60:1)
     - same
   * - strip height, channels
     - 74.52 um; 10.26 and 10.03 um
     - same
   * - top cells placed, strip utilization
     - 23,814; 14.3%
     - 23,763; 14.4%
   * - worst slack after placement
     - +69.0 ps
     - +64.8 ps
   * - worst slack at trial global route
     - +26.8 ps
     - +55.6 ps
   * - TNS
     - 0
     - 0
   * - worst S2 loop slack, flat
     - +85.8 ps
     - +73.6 ps
   * - routing overflow
     - 0
     - 0

The die keeps the width of two partitions and a channel and is held to
1.6:1, so the strip takes the height that the partitions leave. The strip is
taller than the plan's 39 um because the partitions came out shorter.

The flat loop report links the placed partition netlists with their
parasitics inside the top. The worst loop path runs as the plan expected,
from the farthest table of the north-west partition to a fold register of
the north-east one (R9)::

    239.8  239.8 v u_part2/g_table[0].u_table.g_way[1].u_sram.u_macro/rdata_out[37]
     22.9  496.3 v u_part2/rebuffer2182/Y (BUFx6f_ASAP7_75t_SL)  leaves u_part2
     ...                                                         choice and slot chain
     18.5  774.5 v rebuffer4866/Y (BUFx12f_ASAP7_75t_SL)         end slot to u_part3
     18.4 1027.1 ^ u_part3/_17175_/Y (AND2x2_ASAP7_75t_SL)
            73.6   slack (MET)

.. list-table:: Worst loop slack in ps, final revision, from one partition's match to another's fold registers
   :header-rows: 1

   * - from \ to
     - u_part0
     - u_part1
     - u_part2
     - u_part3
   * - u_part0
     - 98.3
     - 97.5
     - 90.6
     - 84.9
   * - u_part1
     - 130.2
     - 130.7
     - 114.7
     - 115.7
   * - u_part2
     - 86.8
     - 89.6
     - 79.5
     - 73.6
   * - u_part3
     - 107.2
     - 108.5
     - 101.3
     - 94.0

The clocks are ideal here, so the 73.6 ps stand against the 116 ps that the
loop budget leaves for skew between partitions and clock OCV, and the clock
tree must keep that skew under about 70 ps. The first top placement, with
partitions 76 um tall and cells allowed into the channels, missed the loop
by 75 ps flat, because the loop logic split between the strip and the
channel. Keeping the channels empty and the shorter partitions gave the
figures above.

Open and unchecked: the flat report reads 806 top nets without parasitics
(placement estimates only), and no clock tree, hold or routing is done at
either level. The base revision's update counter missed by 47 ps in an
earlier run, because the accepted update was the carry into a 32-bit adder;
the sums are now formed ahead of the event.
