Run 007: whole sign-off runs on both levels and both revisions
==============================================================

The sign-off command's whole run on each level and revision, the partitions
first, on the routed layouts of runs 004 and the top's back end, and then
the project's own checks. Flow at commit ``d9e3738``; the partition runs
used ``-j 12``, the top runs ``-j 4`` side by side, all with ``--record``.

.. image:: images/007-bpu_top-final-routed.png
   :width: 100%

.. list-table:: Verdicts
   :header-rows: 1

   * - run
     - verdict
     - failed checks
   * - ``bpu_part-base``
     - SIGNOFF PASS (27 passed)
     - none
   * - ``bpu_part-final``
     - SIGNOFF PASS (27 passed)
     - none
   * - ``bpu_top-base``
     - not finished (``drc`` and ``mutants`` still running)
     - ``ir``; 25 other checks passed
   * - ``bpu_top-final``
     - not finished (``drc`` and ``mutants`` still running)
     - ``ir``; 25 other checks passed

Partitions
----------

Both partitions pass every check. Excerpt of the final revision's run::

    PASS  slack        36 of 36 items passed
          note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 6 pin shapes on M6
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS bpu_part-final: 27 passed

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup slack, slow corner
     - +13.95 ps
     - +10.69 ps
   * - hold slack, fast corner
     - +4.81 ps
     - +4.79 ps
   * - clock latency, skew, port skew
     - 192, 16.5, 9.4 ps
     - 193, 20.0, 11.3 ps
   * - static IR drop
     - 1.20%
     - 1.22%
   * - power on the workload
     - 76.4 mW
     - 76.9 mW
   * - mutants caught (all, control)
     - 90%, 80%
     - 93%, 75%
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%

Top
---

The first whole run of the top failed every check that reads the final
netlist, because the top's clock trunk and delay buffers shared their names
with their nets::

    ERROR rtl          0 of 1 items passed
          error run: yosys exited with 1: .../layout/final.v:101947: ERROR: Cannot add cell
          `\clock_delay_0' because a signal with the same name was already created

The extraction also read those four nets without parasitics. The clock nets
of the top's own tree now take a suffix, and the second runs pass every
check that they reached but ``ir``. They had not reached the end of ``drc``
(63 of 143 windows after 58 minutes at four cores) or of ``mutants`` when
the session had to close, so neither top run has a verdict, and the
``bpu_top-base`` rows of ``runs/signoff.csv`` are those of the first run,
whose figures the rename does not move. The first run's ``drc`` had passed.
The mutant draw of the top passes in CI on both revisions::

    PASS  mutants      2 of 2 items passed   (CI, both revisions)

and the ``ir`` check fails::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.808 % (at most 1.5), 33.7 mV at u_part0 (79.974, 102.957)
          fail drop/VSS: 6.9904 % (at most 1.5), 48.9 mV at u_part0 (79.974, 102.573)

The check takes each partition as one supply node on M1 at its centre, where
the block has no pin. It reads 48.9 mV on the two west partitions (R0) and
6.8 mV on the two mirrored east ones, although every partition has the same
90 via arrays from the top's M7 straps to its M6 pins on each net and draws
the same current. That points at the way the check joins a hardened block's
load to the grid rather than at the grid, but it is not proven. The item
stands in the pending list with a reason that starts with ``tool:``; no own
check of the top's drop stands in yet.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup slack, slow corner (top's own paths)
     - +53.8 ps
     - passed; the run did not finish, so no figure was written
   * - hold slack, fast corner
     - +8.8 ps
     - passed; no figure written
   * - flat setup through the hierarchy, slow corner
     - +51.6 ps
     - +18.1 ps
   * - flat hold, fast corner
     - +5.5 ps
     - +3.4 ps
   * - flat clock insertion and skew
     - 371.0 and 89.5 ps
     - 398.4 and 88.7 ps
   * - skew between partitions on the loop
     - 4 ps
     - 3 ps

The own checks ran again after the clock nets were renamed and the top was
routed again, and gave the same figures. Every own check passes on both
revisions: flat setup and hold at the slow and fast corners in both modes,
the die's SLVT share (14.9% / 16.1%), utilization, channels, outline, pin
edges, and clock insertion and skew.
