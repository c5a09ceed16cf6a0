Run 009: the least core reset width, rebuilt from an empty build folder
======================================================================

Review finding R21 is settled in the interface specification (section
Resets): a core reset lasts at least one ``cfg_clk`` period. The testbench
now drives every core reset at least that long, checks the width of each,
and checks that every acknowledge answers an access that waits for it. The
design and the flow did not change. Both levels of both revisions were laid
out again from an empty build folder and taken through the sign-off
command's whole run, one after the other at ``-j 12`` with ``--record``,
and through our own checks. Flow at commit ``e2f4a9b``.

.. image:: images/009-bpu_top-final-routed.png
   :width: 100%

The final revision's top; the partition below.

.. image:: images/009-bpu_part-final-routed.png
   :width: 60%

Least core reset width
----------------------

With a reset of one ``cfg_clk`` period, a rising ``cfg_clk`` edge falls
inside every core reset. The requester takes its last read data at that
edge, while the core still holds them, and lowers its request before the
core leaves reset, so no access is served twice under one acknowledge. The
bench's register-port reset cases now use pulses of 10.05 ns, the least
width and a small margin, in each handshake phase at points across the
``cfg_clk`` period. Each case ends with a write that must land, read back,
so that an acknowledge left over from a repeated access would show. The
shortest reset in each run is printed::

    core resets in registers: 61, the shortest 10.050 ns
    core resets in core_reset: 5, the shortest 10.050 ns
    core resets in reset_phase: 11, the shortest 10.149 ns

The phase-3 case (acknowledge high, request still high) used to wait a
whole ``cfg_clk`` period after the acknowledge rose, by which time the
requester had already lowered its request. It now resets straight after
the acknowledge is seen, and that handshake phase is hit six times instead
of twice. Pulses of 0.5 to 9.9 ns, run on a scratch copy, did not
reproduce R21 itself, because the bench's requester takes its data at the
falling ``cfg_clk`` edge, before any reload. The new checks are therefore
not shown to catch that case.

Two bench faults show the new checks failing: ``short_reset`` (a 4.6 ns
reset) and ``ack_rise`` (the requester forgets an access it raised)::

    ERROR cycle 544 (642.1 ns): contract: core reset held 4.622 ns, less than one cfg_clk period (10.000 ns)
    ERROR cycle 1960 (2308.4 ns): cfg_ack rose with no access waiting for it (cfg_req 1, last access to register 0x08)

Twelve runs pass on both revisions under both simulators, and all sixteen
bench faults fail as they must.

First partition runs
--------------------

Both partitions first failed ``gatesim`` on every run and start state::

    FAIL  gatesim      0 of 24 items passed, 224 s
          fail synth/test=workload: fails from seed1, seed2, seed3, ones: ... ERROR cycle 0 (0.0 ns):
          contract: core reset held 0.000 ns, less than one cfg_clk period (10.000 ns)

In the netlist runs, the pins and the registers start at random values, so
at time 0 ``rst_n`` can pass through 1 before the bench drives it low, and
the acknowledge register can start at 1. The two checks now take only the
level at time 0. After that, ``gatesim`` passed 24 of 24 on a run of that
check alone, and the whole runs below followed.

Typical view and the drop check
-------------------------------

A first ``--only ir`` run on the fresh build stopped because the partition's
typical view had not been written::

    error run: corner TT: there is no file build/bpu_part-base/abstract/bpu_part_TC.lib

``make signoff`` built only the slow and fast views on the way to the top's
GDS. It now builds all three before the sign-off runs.

The partition's views are written one corner per session, from an SDC
without the driving cell. The fast view's clock-to-output is its own: the
first entry of a ``rising_edge`` table is 165.4 ps in the fast view and
274.6 ps in the slow one.

Whole runs
----------

.. list-table:: Verdicts
   :header-rows: 1

   * - run
     - verdict
     - failed or open checks
   * - ``bpu_part-base``, ``bpu_part-final``, first
     - SIGNOFF FAIL (26 passed each)
     - ``gatesim`` (the bench at time 0, above)
   * - ``bpu_part-base``, ``bpu_part-final``
     - SIGNOFF PASS (27 passed each)
     - none
   * - ``bpu_top-base``
     - SIGNOFF OPEN (28 passed)
     - ``ir`` open
   * - ``bpu_top-final``
     - SIGNOFF OPEN (28 passed)
     - ``ir`` open

The layouts came out identical to run 008's: every figure that
``--record`` writes is unchanged, and so are the own checks' figures.
Excerpt of the final revision's top run::

    PASS  slack        42 of 42 items passed, 153 s
    PASS  mutants      2 of 2 items passed, 467 s
          note: survivor 8 (all): rtl/part_fold.sv:63: bit 1 of 'result ^ (rotated(position, count - 1 - i) & ...' stuck at 0
          note: survivor 14 (all): rtl/top_flush.sv:73: u_flush.fs_count[2] inverted (Yosys's $dff, pin Q, bit 2 of 3)
          note: survivor 15 (all): rtl/reset_sync.sv:10: u_config_port.u_port_reset.stage1 is never reset
    OPEN  ir           0 of 2 items passed, 709 s
          fail drop/VDD: 5.0524 % (at most 1.5), 35.4 mV at u_part0 (79.974, 102.957) [open: tool: ...]
          fail drop/VSS: 4.9267 % (at most 1.5), 34.5 mV at u_part0 (79.974, 102.573) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1020 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN bpu_top-final (not signed off): 28 passed; open: ir

The drop at the partitions was tried again on this run and reads as
before, at the same point of ``u_part0``, so the item stays open under its
``tool:`` reason and the partition pin drop check stands in for it.

.. list-table:: Figures, sign-off and own checks
   :header-rows: 1

   * - figure
     - base
     - final
   * - partition setup, slow corner; hold, fast corner
     - +13.95 ps; +4.81 ps
     - +10.69 ps; +4.79 ps
   * - top setup, slow corner; hold, fast corner
     - +72.2 ps; +4.6 ps
     - +42.9 ps; +8.6 ps
   * - flat setup, slow corner; flat hold, fast corner
     - +28.9 ps; +5.5 ps
     - +8.2 ps; +4.6 ps
   * - flat clock insertion and skew
     - 372.4 and 90.2 ps
     - 374.8 and 89.0 ps
   * - power on the workload
     - 342.8 mW
     - 345.1 mW
   * - die SLVT share; cells on the die
     - 14.8%; 68,987
     - 15.5%; 78,535
   * - partition pin drop; with the partition's own drop
     - 0.226%; 1.426%
     - 0.227%; 1.452%
   * - mutants caught (all, control); line and branch coverage
     - 90%, 100%; 100%, 100%
     - 90%, 100%; 100%, 100%
   * - scan shift, four-state start, outline, channels, pin edges
     - pass
     - pass

The own checks' planted faults (``make check-faults``) fail all fourteen
checks as they must.

Not run or not judged
---------------------

* R21 itself was not reproduced in the bench, so no test is shown to
  catch it. It is outside the specification now.
* Register file power and drop are estimates, since the macros have typical
  views only.
* The sign-off ``drc`` check of each top ran its deck on 143 of the die's
  714 windows, as the command draws them.
