Erice-BPU integration notes
===========================

Erice-BPU is delivered as one hard block, ``bpu_top``, with its four
partitions already placed inside it. This note gives the core's integrators
what they need at its boundary: where the pins are, what each port expects
of its neighbour in time, how the clocks and resets enter, and which views
come with each revision. Port behaviour is in the Erice-BPU interface
specification, and the budgets are derived in the Erice-BPU timing
constraints.

Placement in the core
---------------------

The block is a 330.264 x 206.55 um rectangle (final outline at five tables
per partition). Its pins sit on the edges that face their neighbours:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - neighbour
   * - west
     - ``req_*``, ``pred_*``
     - branch target buffer and fetch
   * - south
     - ``upd_*``, ``fl_*``
     - branch unit
   * - east
     - ``cfg_*``, ``cfg_rst_n``, ``scan_*``
     - register bus and test access
   * - north, east corner
     - ``clk``, ``rst_n``
     - core clock spine

The block routes up to M7. The core's routing above it may use M8 and up,
and its supply straps reach the block's M7 supply pins.

Timing budgets
--------------

Every budget is measured at the slow corner from the mean arrival of the
core clock at the block's registers, so the core's clock tree must deliver
``clk`` to the block's pin early enough that the block's own insertion (at
most 595 ps, skew at most 100 ps) lines up with the fetch and BTB
neighbours.

.. list-table::
   :header-rows: 1

   * - ports
     - the neighbour must
   * - ``req_*``
     - drive them within 470 ps of the clock
   * - ``pred_*``
     - accept them 530 ps after the clock (they leave registers)
   * - ``upd_*``, ``fl_*`` inputs
     - drive them within 640 ps
   * - ``upd_ready``, ``fl_ready``
     - accept them 640 ps after the clock (they leave registers)
   * - ``cfg_*``
     - hold them to 4 ns against ``cfg_clk``, 100 MHz, asynchronous to ``clk``
   * - every input
     - drive it with at least the strength of a ``BUFx4_ASAP7_75t_R``
   * - every output
     - load it with at most 5 fF

Clocks, resets and test
-----------------------

``clk`` and ``cfg_clk`` are unrelated. The register port crosses between
them inside the block, through two-flop synchronisers in both directions.
``rst_n`` and ``cfg_rst_n`` may be asserted at any time and are released
inside the block through reset synchronisers. The fetch side must count the
first cycle in which it may send a request from the first ``clk`` edge after
``rst_n`` rises, over both edges that the synchroniser may take the release
at; that cycle, and the 128-cycle clearing walk that follows, are specified
in the interface specification (section Resets). A core reset lasts at
least one ``cfg_clk`` period (10 ns), whether or not a register access is in
progress (the same section; review finding R21).

Scan uses ten chains: two per partition (``scan_in[2p+1:2p]`` for partition
p), one for the top's ``clk`` flops (bit 8) and one for its ``cfg_clk`` flops
(bit 9). ``scan_en`` also opens every clock gate. Shift runs both clocks at
10 ns.

Power
-----

The block has one supply pair. The static IR-drop limit of 3% per rail is
shared out as 1.5% inside each partition and 1.5% at the top. The register
files count 1.2 mW for each of the 44 macros of 128 x 64 bits and 0.8 mW for
each of the 9 macros of 64 x 64 bits in the drop analysis.

Views
-----

Each revision is handed over with its GDS, its netlist, the parasitics of
its routed layout, its LEF and Liberty views at the slow, typical and fast
corners, and the SDC of both modes, all built by ``make`` from the
repository once the layout is routed. The present trial layout is placed
but not routed, so these views do not exist yet. Timing that rests on the register files' typical-only views is
an estimate, derated by 10% at every corner.
