Run 008: review cases, the register port acknowledge, the top's grid and whole top runs
=========================================================================================

A second review of the plan gave five cases (review findings R16 to R20).
Four passed as directed tests on the design as it stood. R20 failed and
changed the top's RTL, so both tops were synthesized and laid out again on
the unchanged partitions of run 004, with a reworked top power grid, and then
taken through the sign-off command's whole run and our own checks. Flow at
commit ``e1d38b6``; the runs went one after the other at ``-j 10`` to
``-j 12``, with ``--record``. The partitions' layouts are those of run 004,
but their runs were repeated, because the top's bench and RTL are among
their inputs.

.. image:: images/008-bpu_top-final-routed.png
   :width: 100%

Register port acknowledge
-------------------------

``cfg_ack`` was the acknowledge synchroniser's output ANDed with a copy of
the core reset that asserts asynchronously, so a core reset dropped it at
any point of the ``cfg_clk`` period. The new test of the registers run saw
it on the old RTL::

    ERROR cycle 4998 (5881.0 ns): cfg_ack changed to 0 2.600 ns after a rising cfg_clk edge

With the acknowledge registered once more on ``cfg_clk``, the same run then
failed on the read data, because the holding register's clock gate also
opened in reset and reloaded it under an acknowledge that was still high::

    register 0x00 read 0x00000003 between cycles 7449 and 7471, expected 0x00000001
    cfg_rdata changed under cfg_ack: 0x00000003, 0x00000001 when cfg_ack was first seen

The reset is out of that gate's enable now. All twelve runs pass on both
revisions under both simulators.

Top power grid
--------------

The register files in the strip drew their 4.7 mW (Liberty's internal power
and the specification's allowance) through the strip's M5 straps at a
5.4 um pitch, one or two per macro. They now get M5 straps every 2.16 um,
joined to M6, as in the partition. The M7 straps went from a 10.8 um to a
5.4 um pitch, with an offset that gave the lowest drop over the R0 and the
mirrored partitions. Both tops still route with no violation.

.. list-table:: Static drop at the top, base revision (sign-off ``ir``, VDD / VSS)
   :header-rows: 1

   * - where
     - run 007
     - this run
   * - register files in the strip
     - 13.3 / 14.0 mV
     - 6.2 / 6.3 mV
   * - the top's cells
     - 4.9 / 5.1 mV
     - 3.5 / 3.6 mV
   * - partitions, as the check places their load
     - 33.7 / 48.9 mV
     - 35.1 / 34.2 mV
   * - partitions' M6 pins, own check
     - 0.40%
     - 0.23%

The check places each partition's whole current at its centre line on every
M6 supply stripe (``ir/VDD.current.csv``: on ``u_part0`` 13.9 mA a stripe
run 2.37 um along 0.288 um of M6 to the nearest via array, 43.6 of the
48.9 mV). Its figure then follows where that line falls between straps, and
the denser straps moved it without bringing it under the limit. The item
stays open under a reason that starts with ``tool:``, and the partition pin
drop check stands in for it (the Erice-BPU checks beyond sign-off, section
Partition pin drop).

Top whole runs
--------------

.. list-table:: Verdicts
   :header-rows: 1

   * - run
     - verdict
     - failed or open checks
   * - ``bpu_top-base``, first
     - SIGNOFF FAIL (27 passed)
     - ``levels``; ``ir`` open
   * - ``bpu_part-base``, ``bpu_part-final``
     - SIGNOFF PASS (27 passed each)
     - none
   * - ``bpu_top-final``
     - SIGNOFF OPEN (28 passed)
     - ``ir`` open
   * - ``bpu_top-base``, second
     - SIGNOFF OPEN (28 passed)
     - ``ir`` open

The first top run failed ``levels`` only. The partition's run is tested by
the top's bench, so its inputs include the top's RTL, and that had changed::

    FAIL  levels       0 of 1 items passed, 0 s
          fail bpu_part: build/signoff/bpu_part-base/report.json says PASS, but changed since: rtl/top_config_port.sv

Both partitions were run again (both pass, with unchanged figures), then
both tops. Excerpt of the final revision's top run::

    PASS  slack        42 of 42 items passed, 244 s
          note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  mutants      2 of 2 items passed, 635 s
          note: survivor 8 (all): rtl/part_fold.sv:63: bit 1 of 'result ^ (rotated(position, count - 1 - i) & ...' stuck at 0
          note: survivor 14 (all): rtl/top_flush.sv:73: u_flush.fs_count[2] inverted (Yosys's $dff, pin Q, bit 2 of 3)
          note: survivor 15 (all): rtl/reset_sync.sv:10: u_config_port.u_port_reset.stage1 is never reset
    OPEN  ir           0 of 2 items passed, 1184 s
          fail drop/VDD: 5.0524 % (at most 1.5), 35.4 mV at u_part0 (79.974, 102.957) [open: tool: ...]
          fail drop/VSS: 4.9267 % (at most 1.5), 34.5 mV at u_part0 (79.974, 102.573) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1884 s
          note: the deck ran on 143 of the die's 714 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN bpu_top-final (not signed off): 28 passed; open: ir

.. list-table:: Top figures
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup slack, slow corner (top's own paths)
     - +72.2 ps
     - +42.9 ps
   * - hold slack, fast corner
     - +4.6 ps
     - +8.6 ps
   * - clock latency, skew, port skew (top's registers)
     - 303, 34.5, 21.6 ps
     - 310, 17.4, 10.1 ps
   * - router violations
     - 0
     - 0
   * - power on the workload, partitions at their own runs' figures
     - 342.8 mW
     - 345.1 mW
   * - mutants caught (all, control)
     - 90%, 100%
     - 90%, 100%
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%

.. list-table:: Own checks on the same layouts
   :header-rows: 1

   * - figure
     - base
     - final
   * - flat setup through the hierarchy, slow corner
     - +28.9 ps
     - +8.2 ps
   * - flat hold, fast corner
     - +5.5 ps
     - +4.6 ps
   * - flat clock insertion and skew
     - 372.4 and 90.2 ps
     - 374.8 and 89.0 ps
   * - die SLVT share
     - 14.8%
     - 15.5%
   * - partition pin drop; with the partition's own drop
     - 0.226%; 1.426%
     - 0.227%; 1.452%
   * - scan shift, four-state start, outline, channels, pin edges
     - pass
     - pass

The flat setup margin of the final revision fell from +18.1 to +8.2 ps. Its
worst path runs from ``fl_id`` to the top's block ID counter
(``u_request``), which the top's own run reports no worse than +42.9 ps.
The SDC launches the flush inputs 640 ps after the clock at a partition
register's clock pin, which flat timing reaches through the partition's own
tree at 363 ps, while the counter's clock arrives at 281 ps::

       363.3 ^ u_part2/u_update.w1_alloc[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      1003.3 v input external delay
      1392.9   data arrival time
      1457.3 ^ u_request.g_sequence[1].count[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
         8.2   slack (MET)

It still passes. Clocking the counter later, or taking the flush's ID
compare off that path, would restore the margin.

The same three mutants survive on both revisions. Each was built by hand
and traced, and none can be seen at the ports: the stuck fold bit is the
last XOR of a four-shift flush update in a table of history length 8,
where the bit it forces to 0 is always 0 because the checkpointed fold and
the restored history describe the same state; the inverted ``fs_count[2]``
flips on every edge while it holds, and exactly one edge passes between its
load and its only use; and the register port reset's first synchroniser
stage, left unreset, moves the release one ``cfg_clk`` edge earlier, which
the interface specification leaves open. The bar is 26 of 30, so one more
such survivor in another draw would fail it.

Not run or not judged
---------------------

* R21 (a held request across a core reset pulse under about 4 ns) has no
  test; it is listed open in the design review.
* Register file power and drop are estimates, since the macros have typical
  views only.
* The sign-off ``drc`` check of each top ran its deck on 143 of the die's
  714 windows, as the command draws them.
