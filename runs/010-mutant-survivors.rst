Run 010: the surviving mutants of both draws
============================================

The sign-off draw of the top had one survivor that a test can see: the
register port reset's first synchroniser stage left unreset, which releases
the acknowledge path one ``cfg_clk`` edge early after a register port reset.
We settled the earliest acknowledge in the interface specification (section
Resets) and check it in the bench, which now catches that mutant. We also
traced every survivor of the partition's draw, which no earlier record
listed. One of them, in the final revision's forwarding, was a gap in the
tests, and a new bench case now covers it. The design and the flow did not
change, so the layouts are those of run 009. Both levels of both revisions
went through the sign-off command's whole run again, one after the other at
``-j 12`` with ``--record``. Bench and specification at commit ``9e7e23c``.

.. image:: images/010-bpu_top-base-routed.png
   :width: 100%

The base revision's top, routed; the final revision's is in run 009.

Acknowledge after a release
---------------------------

Both resets release the ``cfg_clk`` side through two-flop synchronisers, and
the acknowledge then passes two synchroniser stages and its output register.
So ``cfg_ack`` cannot rise before the fifth rising ``cfg_clk`` edge after the
later release. The bench counts those edges from the pins and fails an
earlier acknowledge. In ``test=cfg_reset`` it prints::

    acknowledges within six cfg_clk edges of a reset's release: 11, the earliest at edge 5

With the first stage of the port's reset synchroniser left unreset (built by
hand on a scratch copy of the RTL), that run fails::

    ERROR cycle 328 (388.4 ns): cfg_ack rose at cfg_clk edge 4 after a reset's release, before edge 5

and the draw's survivor 15 is gone from both tops' runs. The bench fault
``ack_release`` shows the check failing on the correct design. ``make
sim-faults`` now runs every bench fault on both revisions (eighteen each,
with ``aging_older`` below), and CI runs it.

Checks that reached inside the design
-------------------------------------

We first added two checkers, bound from the bench into every register file
(no enabled write with an empty mask) and into every partition (the
candidate flags change only after an update read). They caught four
partition survivors on each revision, but the sign-off command's design
check fails a bench that reaches inside the design::

    FAIL  design       13 of 14 items passed, 45 s
          fail bench/inside: 3 places where the bench reaches inside the design:
          tb/bpu_tb.sv:4121 bind fakeregfile_128x64, tb/bpu_tb.sv:4127 bind fakeregfile_64x64, tb/bpu_tb.sv:4180 bind bpu_part

Both partition runs ended ``SIGNOFF FAIL`` on that item, so the checkers were
taken out again and the runs below were made without them.

Aging write forwarded from the older stage
------------------------------------------

In the final revision, a read whose S1 ends with a write landing in its set
gets that write's entries from a register that the forwarding keeps for it.
For an aging write that register must take the step's entries, whose useful
bits are clear. With the aging term of its clock enable inverted, it kept
the previous row write's entries instead, and the read saw that write's
useful bit. The aging forwarding test meets the step in table 0 only, and
table 0's register was not the one drawn, so the mutant survived.

The new case ``aging_older`` runs after ``aging_forward``. At the zero
history every table reads one set with one tag. A tag is climbed into table
1, another tag takes table 0, and that tag's update, which sets its useful
bit, lands one edge before the aging step of the set. A read of the first
tag is presented so that the step's write lands at the end of its S1, and it
must see table 1 with the useful bit clear. Its update writes that bit
back, and the other tag then allocates over the entry in table 1 only if
the bit is clear, which a last block of the first tag shows in its
prediction::

    aging_older: set 16 slot 2, update in cycle 8234, aging step in cycle 8235, read in cycle 8240 saw useful 0

On the mutant the prediction differs::

    ERROR cycle 8317 (9783.1 ns): prediction of the request in cycle 8314: got id 4 dir 0000 taken 0 slot 0,
    expected id 4 dir 0100 taken 1 slot 2

The bench fault ``aging_older`` flips the expected bit, and the check fails
as it must on both revisions.

Survivors
---------

.. list-table:: Mutants caught
   :header-rows: 1

   * - draw
     - base
     - final
     - bar
   * - top, all modules
     - 28 of 30
     - 28 of 30
     - 26
   * - top, control logic
     - 20 of 20
     - 20 of 20
     - 14
   * - partition, all modules
     - 27 of 30
     - 28 of 30
     - 26
   * - partition, control logic
     - 16 of 20
     - 16 of 20
     - 14

Each remaining survivor was traced, and none changes anything that the top's
ports can show.

.. list-table:: Remaining survivors
   :header-rows: 1

   * - draw and mutant
     - why the ports cannot show it
   * - top: a fold bit of the flush shift stuck at 0 (``part_fold.sv`` line
       63, table 1 of partition 0)
     - The bit it forces is always 0: the checkpointed fold and the
       restored history describe the same state (run 008).
   * - top: ``fs_count[2]`` inverted (``top_flush.sv`` line 73)
     - The register flips on every edge while it holds, and exactly one edge
       passes between its load and its only use (run 008).
   * - partition: a bit of the leaving-bit position stuck at 0 in the S1
       fold change of local table 3
     - At the lengths that the top ties to ``hist_len`` (13, 34, 146 and 501
       for local table 3) the leaving bit sits at tag fold bit 1, 10, 2 or 9,
       and up to four shifts move it to bits 1 to 4, 10 to 1, 2 to 5 or 9 to
       0, never to bit 8, which is the one stuck.
   * - partition: ``s2_valid`` stuck at 1
     - It only enables the S2 row register and the fold registers' clock
       gates in idle cycles. The checkpoint write follows ``s2_end``, which is
       zero then, and an all-zero end select keeps the folds.
   * - partition, base: ``wr_valid`` stuck at 1 in the slot write decision
     - The top gives ``wr_prov`` and ``wr_alloc`` only together with
       ``wr_valid``, so the AND is redundant under the top.
   * - partition: the update read flag ``r1_update`` stuck at 1, or reset
       to 1
     - The R+1 and R+2 registers also load in other cycles, and
       ``cand_valid`` follows the checkpoint read data, but the top takes
       ``cand_valid`` only two cycles after an update read, when it is right.
   * - partition: a table way's write enable stuck at 1, in two places
     - The write mask is empty then, so the macro keeps its row. Only the
       write energy shows.

These could be caught only by checks inside the design, and the sign-off
bench may not reach inside it (section Checks that reached inside the
design).

Whole runs
----------

.. list-table:: Verdicts
   :header-rows: 1

   * - run
     - verdict
     - failed or open checks
   * - ``bpu_part-base``, ``bpu_part-final``, with the bound checkers
     - SIGNOFF FAIL (26 passed each)
     - ``design`` (the bench reaches inside the design)
   * - ``bpu_part-base``, ``bpu_part-final``
     - SIGNOFF PASS (27 passed each)
     - none
   * - ``bpu_top-base``
     - SIGNOFF OPEN (28 passed)
     - ``ir`` open
   * - ``bpu_top-final``
     - SIGNOFF OPEN (28 passed)
     - ``ir`` open

Excerpt of the final revision's top run::

    PASS  bench        16 of 16 items passed, 181 s
    PASS  slack        42 of 42 items passed, 316 s
    PASS  gatesim      24 of 24 items passed, 339 s
    PASS  mutants      2 of 2 items passed, 533 s
          note: survivor 8 (all): rtl/part_fold.sv:63: bit 1 of 'result ^ (rotated(position, count - 1 - i) & ...' stuck at 0
          note: survivor 14 (all): rtl/top_flush.sv:73: u_flush.fs_count[2] inverted (Yosys's $dff, pin Q, bit 2 of 3)
    OPEN  ir           0 of 2 items passed, 786 s
          fail drop/VDD: 5.0524 % (at most 1.5), 35.4 mV at u_part0 (79.974, 102.957) [open: tool: ...]
          fail drop/VSS: 4.9267 % (at most 1.5), 34.5 mV at u_part0 (79.974, 102.573) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1109 s
    SIGNOFF OPEN bpu_top-final (not signed off): 28 passed; open: ir

and of the final revision's partition run::

    PASS  mutants      2 of 2 items passed, 282 s
          note: survivor 21 (all): rtl/part_fold.sv:63: g_table[3].u_fold.position[15] stuck at 0 in ...
          note: survivor 28 (all): rtl/bpu_part.sv:93: s2_valid stuck at 1
          note: survivor 90 (control): rtl/part_update.sv:55: u_update.r1_update stuck at 1
          note: survivor 95 (control): rtl/part_table.sv:29: '|write_slots[w]' stuck at 1, in the logic of ... write_enable
          note: survivor 96 (control): rtl/part_table.sv:29: u_walk.walking stuck at 1 in 'walking | write_age', ...
          note: survivor 100 (control): rtl/part_update.sv:56: the value after 'if (!rst_n) begin' stuck at 1, ...
    SIGNOFF PASS bpu_part-final: 27 passed

The drop at the partitions was tried again on these runs and reads as in
run 009, so the item stays open under its ``tool:`` reason and the
partition pin drop check stands in for it. Every figure that ``--record``
writes is unchanged from run 009. Our own checks (``make checks-base`` and
``checks-final``) ran again and passed with run 009's figures: flat setup
+28.9 / +8.2 ps and flat hold +5.5 / +4.6 ps, insertion 372.4 / 374.8 ps,
skew 90.2 / 89.0 ps, and a partition pin drop of 0.226% / 0.227%.

Not run or not judged
---------------------

* Two earlier passes of the four runs were stopped when the bench changed
  under them. Their finished runs (partitions PASS, base top OPEN on ``ir``
  alone) are superseded by those above.
* Register file power and drop are estimates, since the macros have typical
  views only.
* The sign-off ``drc`` check of each top ran its deck on 143 of the die's
  714 windows, as the command draws them.
