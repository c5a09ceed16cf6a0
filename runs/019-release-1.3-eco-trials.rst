Run 019: the allocation disable in metal, trials
================================================

Release 1.3 adds ``CTRL`` bit 3, ``alloc_disable``, to the released tops of
both revisions in metal alone. This record covers the trials that shaped the
ECO scripts in ``eco/alloc_disable/``, on release 1.2's databases as run 017
built them (a scratch build folder), and run 019 itself, a ``make -j 2
signoff`` from an empty build folder on commit ``426ada3`` that was stopped
once the trials had found a fault in the final revision's change.

The patch
---------

The RTL patch adds the flop, its read-back and the gate on the allocation
writes (the Erice-BPU specification, section Update). Synthesis of the
patched top gives the reference for equivalence; its new register
``u_config.alloc_disable`` loads ``u_config_port.cfg_rdata[3]`` and the 16
``u_update.wr_alloc`` flops, which are the changed registers. The ECO
(``connect.tcl``) finds in the released top, by query, the net
``not writing`` (an OR2 of the QN pins of ``u_update.decide_valid`` and
``u_config.control[1]``), follows it through buffers, inverters and gates
that take it as a plain factor to the loads that reach only the allocation
flops, and gates each such net with the bit. The read-back goes in at an OR
input of the read data. Sign-off's equivalence check proved the result
against the patched netlist on the first trial, in 30 s (base) and 70 s
(final)::

    PASS  equiv        6 of 6 items passed, 30 s
    PASS  rtl          6 of 6 items passed, 81 s

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what was tried
     - outcome
   * - 1
     - every changed net routed anew on M2 to M4, every other net held as a
       special net in a scratch session, the wiring spliced back
     - the routes took 4 s and were clean, but four of the nets had wires
       on M5 and M6, and the frozen check failed on M1, M5, M6, V4 and V5:
       ``_04417_ (VIA45 gone from 284.94 31.596)`` and three more
   * - 2
     - a net that only gains a pin keeps its wires and gets a branch to its
       nearest old pin
     - the router found no access to that pin under its own special wire
       (DRT-0073); a branch to a pin laid on the net's own M2 to M4 wire
       routed, and the frozen check then failed on M1 alone, which the new
       vias' landing pads change and ``layers`` therefore leaves out
   * - 3
     - the final revision
     - synthesis there merged ``writing`` into an AND2x4 that also feeds
       ``wr_valid`` and the base writes; the first split of the loads
       stopped on it. The search now follows a plain AND factor to the
       gate's output and gates there (``_04316_``, seven pins, and the
       buffer ``rebuffer2896``)
   * - 4
     - the final revision's ``_04316_`` loses seven pins and has wires on
       M5 (review finding E6)
     - a trim that took off only loose ends left three vias on the trunk
       whose M2 side led nowhere and a stub at a lost pin; the sign-off
       command's routing check failed four minimum-area and one
       corner-spacing violations. The trim now works out from the lost
       pins and also takes off a via with nothing on one of its layers and
       a patch left on nothing; routing, frozen, equivalence, LVS and DRC
       then passed on the final revision's changed top
   * - 5
     - the scan chain trace on the base revision's changed top (review
       finding E5)
     - it stopped on the new flop, a spare on a chain; the trace now takes
       the used spares

On the scratch build, the base revision's changed top passed every check
of the sign-off command that was run (all but the bench's, which a second
run passed: bench, coverage and mutants), among them::

    PASS  frozen       10 of 10 items passed, 166 s
    PASS  slack        42 of 42 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 432 s
    PASS  drc          3 of 3 items passed, 1308 s
    PASS  mutants      2 of 2 items passed, 256 s

Run 019
-------

Run 019 rebuilt release 1.2's tops identically to run 017 (``final.def``
compared byte for byte) and made the change on both. It was stopped during
the base revision's sign-off runs, after the trial of the final revision
above had shown that its trim would fail the routing check; the fix went
into commit ``c658d35``, and run 020 is the whole run on it. No figure of
run 019 is recorded.

Not run here: the whole sign-off run and the checks beyond sign-off on the
final revision's changed top, and the ECO configurations' release bars; run
020 and run 021 run them.
