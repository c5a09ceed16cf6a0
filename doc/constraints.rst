Erice-BPU timing constraints
============================

Each level has one constraint file, ``constraints/bpu_top.sdc`` for the top
and ``constraints/bpu_part.sdc`` for the partition. Synthesis, placement, the
clock tree step and sign-off all read the same file, and the file serves
both modes. It takes the mode from the variable ``SIGNOFF_MODE`` (``func``
or ``shift``), which sign-off sets for each of its sessions, and falls back
to ``func`` when the variable is unset, as it is in the flow. Times are in
ps and loads in fF, the units of the ASAP7 libraries.

The files only use commands that OpenROAD and OpenSTA know. Port budgets
are written against the mean clock arrival at the level's own registers
through ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``. Before the clock
tree this is the ideal clock edge. Once the tree is built, the flow sets
``::clock_tree_built`` to 1 and sources the file again, which makes the
clocks propagated and moves every budget to a reference register that sits
at the mean arrival. Sign-off reads the file in that second form.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``cfg_clk``
     - ``scan_en``
     - port budgets
   * - ``func``
     - 1176 ps
     - 10000 ps
     - free
     - as derived below
   * - ``shift``
     - 10000 ps
     - 10000 ps
     - held at 1
     - 20% of the period (scan ports of the partition 40%)

Both clocks enter at their own ports and are asynchronous to each other.
Every clock has 35 ps of setup and 8 ps of hold uncertainty in both modes.
Cell and net delays carry a derate of 5% early and late. The register
files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) come with a typical
view only, so their cell delays carry 10% instead, which turns the 218 ps
read of the typical view into the 240 ps of the loop budget. Figures that
rest on the register files are therefore estimates.

In ``func`` the scan enable is left free, so one analysis times the
functional and the scan data inputs of every flop and the clock gates'
test enables. The flow runs in this mode only and so also repairs hold on
the chains. ``shift`` holds ``scan_en`` at 1 by case analysis, which also
opens every clock gate.

Top budgets
-----------

The top's budgets come from its neighbours in the front end and are the
specification's. Every input, the clocks included, is driven by a
``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - neighbour
   * - ``req_*``
     - ``clk``
     - 470
     -
     - branch target buffer, west
   * - ``pred_*``
     - ``clk``
     -
     - 530
     - fetch, west
   * - ``upd_*``, ``fl_*``
     - ``clk``
     - 640
     - 640
     - branch unit, south
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 4000
     - 4000
     - register port, east
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk``
     - 235.2
     - 235.2
     - tester, 20% of the period
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``cfg_clk``
     - 2000
     - 2000
     - tester, 20% of the period

Chain 9 is the top's ``cfg_clk`` chain, so its ports are timed against
that clock. The enable is timed against ``clk`` alone, and its paths into
the ``cfg_clk`` flops fall under the crossing bound. Every minimum delay is
0. In ``shift`` every port takes 20% of 10000 ps.

Partition budgets
-----------------

The partition is timed on its own against budgets at its pins, and the top
later sees it through the timing views of its layout. The budgets of the
loop pins follow from the loop budget in the specification (section Loop
budget at the slow corner). The partition owns the first three segments,
and the end slot reaches its pin once the top's three segments are spent:

.. list-table::
   :header-rows: 1

   * - segment
     - ps
     - at the pin
   * - macro read, tag compare, wire and best match in the partition
     - 240 + 140 + 145
     - ``match_*`` leaves at 525
   * - down to the strip on M7, choice and slot chain, back to the pins
     - 65 + 155 + 100
     - ``s2_end`` arrives at 845
   * - fan-out inside, fold select and setup
     - 70 + 110
     -
   * - setup uncertainty
     - 35
     -
   * - left for skew between partitions and clock OCV
     - 116
     -

The output delay of ``match_hit`` and ``match_dir`` is therefore
1176 - 525 - 35 = 616 ps, because the timer also takes the setup
uncertainty off a port's required time and the loop budget counts it once,
at the fold register. The input delay of ``s2_end`` is 845 ps. The
partition then has 296 ps from the ``s2_end`` pin to its fold registers,
of which the plan spends 180. We leave the 116 ps on this side, because the
fold registers are where the skew between two partitions shows up.

The other inputs leave top registers. We take a top register near the
strip driving a north-row partition, which is the longer case:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock to output of the top register (``DFFHQNx1``, RVT, SS)
     - 65
   * - two ``BUFx4`` stages that drive the 80 um M7 run (about 12 fF)
     - 110
   * - the M7 wire itself (about 1 kOhm and 12 fF)
     - 10
   * - 5% derate
     - 9
   * - skew between the top's register and the partition's registers
     - 100
   * - total, rounded up
     - 300

The skew term is the specification's limit through the partitions. The
synchronised reset (``rst_n``) starts from the reset synchroniser in the
northeast corner and crosses up to about 400 um of the die through five
buffer stages, so it gets 65 + 250 + 16 + 100, rounded up to 450 ps. The
registered outputs (provider details in S3 and ``cand_valid`` in R+2) are
the mirror of the register-fed inputs and must leave by 300 ps, so their
output delay is 876 ps. That gives the top 841 ps for the wire, its choice
across partitions and the metadata write.

.. list-table::
   :header-rows: 1

   * - ports
     - cycle
     - input delay
     - output delay
   * - ``rst_n``
     -
     - 450
     -
   * - ``s1_*`` but ``s1_taps``, ``s2_id``
     - S1, S2
     - 300
     -
   * - ``s1_taps``, ``fs_taps``
     - S1, a+4
     - 550
     -
   * - ``s2_end``
     - S2, late
     - 845
     -
   * - ``match_hit``, ``match_dir``
     - S2, early
     -
     - 616
   * - ``prov_*``, ``alt_*``
     - S3
     -
     - 876
   * - ``ck_rd_*``, ``up_*``, ``wr_*``
     - R, R+1, R+3
     - 300
     -
   * - ``cand_valid``
     - R+2
     -
     - 876
   * - ``fs_valid``, ``fs_thread``, ``fs_count``, ``fs_last``
     - a+4
     - 300
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     -
     - 40% of the period
     - 40% of the period
   * - ``hist_len``
     - static
     - none, see below
     -

The history taps leave the top's history registers through a thread select
(and, for ``s1_taps``, a select by the thread's last shift count), so they
get 550 ps. They only feed the fold candidates, which are registered at the
end of S1, three levels of logic after the pin.

The scan ports run straight to the top's scan ports on the east edge, so
they take the top's 20% plus an equal share for the top's wires, 470 ps in
``func`` and 4000 ps in ``shift``. Every other port takes 20% in ``shift``.
Inputs are driven by a ``BUFx4_ASAP7_75t_R``, the cell that drives the M7
run at the top, and outputs are loaded with 12 fF, about the 80 um of M7 to
the strip.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - level
     - constraint
     - reason
   * - top
     - ``set_max_delay -ignore_clock_latency`` 5176 ps between ``clk`` and ``cfg_clk``, both ways, and ``set_false_path -hold``
     - The clocks are asynchronous. Only the register port's synchronisers
       and the words that they qualify pass between them.
   * - top
     - ``set_max_delay -ignore_clock_latency`` 1176 ps from ``rst_n`` and ``cfg_rst_n``, and ``set_false_path -hold``
     - Asynchronous resets into their reset synchronisers.
   * - partition
     - ``set_max_delay -ignore_clock_latency`` of one period from ``hist_len``, and ``set_false_path -hold``
     - Tie-off at the top, which never switches.
   * - both
     - ``set_case_analysis 1`` on ``scan_en`` in ``shift``
     - Scan shift.

The crossing bound is the register port's 4000 ps plus one core period.
The input and output delays count into a bound, so a word launched at a
``cfg_clk`` edge must reach its core register within 1176 ps of entering
the top, and the read data must reach ``cfg_rdata`` within 1176 ps of the
holding register. That is safe because the request, and on the way back
the acknowledge, passes two synchroniser flops before the word is used.
The same bound covers the paths into the synchronisers' first stages.

The history lengths differ between the four copies of the partition, so no
case analysis can stand for them. We bound them from the port like an
asynchronous input and declare them a static crossing in the partition's
sign-off configuration. The reset bound keeps the wire from each reset port
to its synchroniser short, and removal is left to the synchronisers.

Crossings
---------

Sign-off checks the structure behind each crossing against these schemes
in ``signoff/bpu_top.toml`` and ``signoff/bpu_part.toml``:

.. list-table::
   :header-rows: 1

   * - from
     - scheme
     - structure
   * - ``rst_n``, ``cfg_rst_n``
     - reset
     - ``u_core_reset`` on ``clk``, and ``u_port_reset`` and ``u_core_reset_copy`` on ``cfg_clk``
   * - ``cfg_req``
     - synchroniser
     - ``u_request_sync`` on ``clk``
   * - ``done``
     - synchroniser
     - ``u_acknowledge_sync`` on ``cfg_clk``
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - qualified
     - taken only under the synchronised request
   * - read-data holding register to ``cfg_rdata``
     - other
     - loaded before the acknowledge leaves ``clk``, held while ``cfg_ack`` is high
   * - ``hist_len`` (partition)
     - static
     - tie-off

The reset entry covers ``func`` only. Once the chains are stitched,
``shift`` does nothing but shift and is not searched for crossings.

Use in the flow
---------------

The flow reads the files in ``func`` with ideal clocks until the clock tree
is built, then sets ``::clock_tree_built`` to 1 and sources the file again
before timing repair. Every ``set_driving_cell`` stands on one line of its
own, so that the script that writes the partition's timing views can drop
it. A driving cell on the clock port would otherwise be counted into every
arc of the view.

The early sign-off run (``signoff run --early``) passes ``sdc``,
``constrained`` and ``exceptions`` in both modes on the synthesized
partition of both revisions, on the placed and stitched partition, and on
the placed and stitched top with timing views of the placed partition. The
crossing schemes above pass on the placed partition and the placed top.
Slack is not judged yet.
