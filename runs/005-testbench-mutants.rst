Run 005: testbench, mutants and coverage
========================================

The testbench's runs, the sign-off command's mutant draw and its coverage
check, on both levels and both revisions. Testbench at commit ``6ce7dba``.

The first full testbench passed its ten runs on both revisions once the
model followed the specification's rule that a request in S2 completes when
its thread is flushed (review finding R15). The first mutant draw then
caught only 20 of 30 mutants over all modules at the top:

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 351 s
          fail all: 66.667 % (at least 85), 20 of 30 caught
          note: survivor 6 (all): rtl/part_compare.sv:28: u_part2.g_table[3].u_compare.g_slot[2].way_hit[1] stuck at 0
          note: survivor 26 (all): rtl/part_match.sv:79: '|second' stuck at 1, in the logic of u_part2.g_slot[2].u_match.alt_hit

The random runs reached few tagged hits in partitions 1 to 3, because random
addresses rarely recur, so faults in those partitions' compares, candidates
and alternates changed nothing that was checked. A new run (``test=tables``)
climbs ladders of allocations from the base counter to the longest table
in both ways, on a set and on its complement so that every tag bit is seen
at 0 and at 1, walks a single history bit through the taps so that each
table provides in turn with the one below as alternate, and checks that all
320 provider cases were seen. A reset of the register port held for less
than a clock edge, and a core reset while counting, were added to the reset
runs.

.. list-table:: Mutants caught, over all modules and in control logic
   :header-rows: 1

   * - configuration
     - all, before
     - all, after
     - control, before
     - control, after
   * - ``bpu_top-base``
     - 20 of 30
     - 27 of 30
     - 19 of 20
     - 20 of 20
   * - ``bpu_top-final``
     - 22 of 30
     - 27 of 30
     - 20 of 20
     - 20 of 20
   * - ``bpu_part-base``
     - 25 of 30
     - 27 of 30
     - 14 of 20
     - 16 of 20
   * - ``bpu_part-final``
     - 24 of 30
     - 28 of 30
     - 14 of 20
     - 15 of 20

The bars are 85% and 70%. Line and branch coverage of the top reach 100% on
both revisions (569 lines and 166 branches in the base revision).

The survivors, and why no test reaches them:

* A fold bit of table 1 (length 8) after a four-bit flush shift is always
  one of the shifted zeros, so the stuck term changes nothing.
* ``fs_count[2]`` inverted is wrong only in the cycle before the one that
  reads it.
* The register port's reset synchroniser without its first stage's reset
  lets the acknowledge come one ``cfg_clk`` cycle sooner after the reset,
  for which the interface gives no latency.
* A fold bit that needs a length of 8 modulo 12 in local table 3, whose
  lengths are 13, 43, 146 and 501.
* ``s2_valid`` stuck at 1 in the partition: the top sends an all-zero end
  slot then, so nothing changes.
* Write enables stuck high with an all-zero mask, and an update register
  loaded when nothing reads it.
* In the final revision, a useful bit written one cycle before an aging
  write of the same set, met by a read in S1. The aging run's steps are two
  cycles apart there, which hides it; this is a known weakness of the tests.

The mutant runs also found a case that the documents left open: an aging
step that falls due in the cycle after an update and a flush are accepted
together. The design takes it one cycle later; the specification now says
so, and run ``test=aging_flush`` covers it.

Run times: eleven runs (twelve with ``test=aging_flush``) take about 4 s
under the Verilator build and 12.5 s under the four-state simulator; a
mutant draw takes 100 to 320 s at six cores. The whole CI run on a clean
clone took 15 min 20 s.
