Run 001: trial synthesis and the number of tables per partition
===============================================================

The first full-size synthesis of both levels, at four tables per partition,
was run to count cells before choosing ``TablesPerPartition``. Synthesis ran
at the slow corner with RVT, LVT and SLVT allowed, registers kept, and the
partition taken as a black box at the top. Commit ``7dece70``.

.. list-table:: Cells at synthesis, T = 4 (macros not counted)
   :header-rows: 1

   * - level
     - base
     - final
   * - ``bpu_part`` (one copy)
     - 7,392
     - 9,397
   * - ``bpu_top`` (without the partitions)
     - 17,114
     - 16,896
   * - design (four partitions and the top)
     - 46,682
     - 54,484

The partition is far below the 19,000 cells estimated for it. The write
stages hold a compact form of the entries and expand them in logic, and the
compares and best match need fewer cells than the estimate allowed. The top
is 6 to 9% above its estimate of 15,700, mostly in the histories and the
restore shifter (13,306 cells against 12,300), where about 1,570 inverters
follow flip-flops that have only an inverted output.

.. list-table:: Top cells by unit, base revision
   :header-rows: 1

   * - unit
     - cells
   * - histories, taps and restore shifter
     - 13,306
   * - update pipeline and its hash
     - 1,087
   * - event counters
     - 779
   * - base predictor and walk
     - 312
   * - request stages and hash
     - 271
   * - metadata row
     - 209
   * - choice and slot chain
     - 196
   * - registers
     - 184
   * - flush pipeline
     - 124
   * - register-port crossing
     - 72

Decision
--------

The target is about 90,000 placed cells in all. Each added table costs a
partition about a quarter of its logic and two macros, and the top a few
hundred cells of taps and history lengths, so T = 5 comes nearest. At T = 5
the partition grows to about 160 x 76 um and the design holds 53 macros. No
logic is added to reach a size: the difference to 90,000 stays, and the
placed count is reported with the placement runs.

The forwarding logic of the final revision adds 27% to the partition's
cells, against the 8% planned, because every table way keeps two pending
writes with their entries and compares.

What was not checked here: timing at synthesis is an estimate without
placement, and the top's count takes the partition as a black box.
