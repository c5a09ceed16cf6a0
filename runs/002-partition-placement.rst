Run 002: partition placed on its floorplan, both revisions
==========================================================

Both revisions of ``bpu_part`` at five tables, from synthesis through
floorplan, scan flop swap, power grid, global placement, scan stitch and
placement repair, on the 160 x 61 um outline. Timing is at the slow corner
with placement parasitics, 5% OCV, 10% on the register files, 35 ps setup
uncertainty and ideal clocks. Flow at commit ``12a70d1``; ``make
part-place-base part-place-final``.

.. image:: images/002-bpu_part-final-placed.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - placed cells, taps excluded
     - 9,701
     - 12,008
   * - utilization (cells, taps and macros over the core)
     - 51.5%
     - 55.1%
   * - SLVT share
     - 23.0%
     - 27.4%
   * - worst slack, S2 loop out (macro to ``match_dir``)
     - +30.9 ps
     - +11.0 ps
   * - worst slack, S2 loop in (``s2_end`` to a fold register)
     - +30.3 ps
     - +24.6 ps
   * - worst slack, checkpoint write (R10)
     - +831.9 ps
     - +819.0 ps
   * - TNS
     - 0
     - 0
   * - scan chains
     - 2 of 768 flops
     - 2 of 768 flops

The first outline, 160 x 76 um, placed at 41% and 44%. The partition
holds far less logic than planned (run 001), so the outline was cut to
160 x 61 um, which places the final revision at the specification's 55%
and the base four points lower, in the same outline. The macro row fills
the width: with 10 um table channels in place of 9 the last way fell
outside the core.

The final revision's worst output path is the S2 loop as budgeted (R9): the
macro read, the forwarding mux, the 12-bit tag compare and the best match
across five tables, leaving the partition at 514 ps against 525 ps::

    239.8  239.8 v g_table[0].u_table.g_way[0].u_sram.u_macro/rdata_out[25]
     37.5  277.3 v _14161_/Y (AO332x1_ASAP7_75t_SL)      forwarding
     34.9  312.1 ^ _14162_/Y (XOR2x2_ASAP7_75t_SL)       tag compare
    ...
     24.7  510.5 v rebuffer1332/Y (BUFx6f_ASAP7_75t_SL)
      3.5  514.0 v match_dir[1] (out)
   -616.0  525.0   output external delay
            11.0   slack (MET)

The checkpoint write paths (R10) start at the S3 row register and end at
the checkpoint macros' write pins with more than 800 ps to spare, because
the candidates are found inside the partition and registered in S2.

The SLVT share of the final revision, 27.4%, is close to the 28% ceiling
before the clock tree and hold repair add their cells. The channel between
the ways of table 2 placed 50% full in the base revision, against the check's
first cap of 50%. The cap is now 60%, which leaves the room that two hold
buffers on each macro input need (about 17% of a channel).

A trial global route ends with no overflow in either revision. Its
tightest area, at (45.6, 34.2) um beside the ways of table 0, reaches 117%
(base) and 111% (final) of what detailed routing can fill, over 1.8% and
0.2% of the partition.

Not checked here: clock tree, hold, routing and anything after placement.
The equivalence check of the placed base netlist against the RTL passed.
