r32 Frame set: new layouts and record sign-off
==============================================

The input stage now keeps the committed set of each accepted beat (commit
5836e6d, ``doc/frame_set.rst``). The copies add 325 flops, and A's synthesis
grows from 35,285 to 36,258 cells, so every configuration was laid out again
from its own synthesis with the flow as it stood, B2 as the VERSION change of
the grade's new layout. All runs used the pinned thread counts (8 for
synthesis and layout, 4 sign-off jobs).

First layouts
-------------

Every first layout stopped at global route with overflow:

=============  ===========================  =========================================
configuration  overflowing gcell edges      where
=============  ===========================  =========================================
A              120                          G01 mouth (horizontal), east strip beside
                                            bank 0 (vertical)
B              54                           east strip beside bank 0, west strip beside
                                            the tile store
B1             45                           east strip beside bank 0
grade          35                           east strip beside bank 0
B2             106                          east strip beside bank 0 and channel F
compact        2                            band (813, 813), east end of channel G01
=============  ===========================  =========================================

The east-strip nets were the region merge's read data and records
(``u_table_bank0.rd_data``, ``write_record``, ``running_record``) and clock
nets. The rows between bank 0 and the notch held 1,069 placed cells against
715 in the layout of commit 2506bad, now with the merge's record logic, whose
banks face channel G01 below bank 0. Global placement counts wire length,
not the way round a macro, so the router took the 20 um strip at the east
edge. Rebuilding A at 2506bad on this machine gave its release DEF (000141fc),
so the tools and the machine were not the cause.

Trials
------

Each trial ran from the stage that changed to the global route stage, and
was judged there:

===================================================  ======================
change                                               outcome
===================================================  ======================
A: rows above bank 0 capped at 30% in global         3 edges
placement
A: the same rows at 0%                               routed, no overflow
A, B, B2: target density 0.58 or 0.60                1 to 62 edges, kept out
B, B2: routability-driven global placement           14 and 15 edges, kept out
B, B1, B2: no Metal2 reserve in the edge strips      5 to 22 edges, kept out
B: root nets alone keep the clock non-default rule   routed
B1: east third of channel G23 capped at 30%          routed
===================================================  ======================

With the cap over the rows above bank 0, A and the grade routed, and B, B1
and B2 overflowed in the west strip beside the tile store (mid-level clock
nets at double spacing beside the tile store's read data) and in the east
strip beside banks F1 and G3. In B1, 53 cells of the proposal output stage
sat at the east end of channel G23. The kept settings are listed in
``doc/frame_set.rst``. A trial of the other kind of mend, holding the
capture while a first beat waits with pix_ready low, passed case 1 of the
frame set test but stopped case 2: with the sink held, COMMIT still read 1
after 100 reads. It was dropped.

First sign-offs
---------------

A's first sign-off failed the capacitance item at
``u_proposal_out.u_bank_low.u_sram/A_DOUT[13]`` (64.3 fF against 64 fF),
B's two slews (2.64 ns against 2.507 ns) and an SRAM output (64.67 fF), and
the grade's one setup path and one slew::

    fail setup/func/slow_1p08V_125C: -0.018095 ns (at least 0), prop_tready to u_proposal_out.slice_data[55]$_DFFE_PP0P_/D
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tile_store.u_column_bank.u_sram/A_ADDR[5] 0.6293 ns (at most 0.5952)

A's route stage now repairs loads with a 10% capacitance margin. A first
repair round on the routed layout (``flow/eco_repair.tcl``), with
``repair_design`` and ``repair_timing`` on the global routes at 10% margins,
changed 44 cells in B, 90 in B1, 284 in the grade and 223 in the derivative,
and made B and the grade worse at sign-off::

    fail setup/func/slow_1p08V_125C: -1.2121 ns (at least 0), u_scorer.column_queue_head$_DFF_PP0_/Q to u_tile_store.u_reserved_bank.u_sram/A_MEN; 35 of 20986 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_tile_store.u_reserved_bank.u_sram/A_DOUT[19] 69.67 fF (at most 64)

Its timing on the global routes of a routed layout was far from sign-off's,
and it downsized cells on paths that then failed. The round now inserts only
listed buffers: in B after ``_29787_`` (a22oi_1 driving 330 um) and after
the tile store's ``A_DOUT[19]``, in the grade before the column bank's
``A_ADDR[5]`` and after ``remap26678`` on the prop_tready path, 2 cells and 4
nets each. B1 and the derivative take no round.

Record runs
-----------

Record runs, each with 4 jobs, started separately:

=============  ========  ==================================================
configuration  DEF       result
=============  ========  ==================================================
A              10d4b030  SIGNOFF PASS, 29 checks (N/A: frozen, rebuilt,
                         levels, faults, record written); every own check
                         passes
B              037fb993  SIGNOFF PASS, 29 checks; setup +0.954 ns,
                         hold +0.087 ns fast, 40.2 mW, drop 0.296%; own
                         checks: clock report, scan flush, four-state check,
                         router antenna check, strict deck at 90%, fill
                         report and comparison with A pass; the floorplan
                         check fails (utilization 53.0% against the plan's
                         52%)
B1             b5654b66  not run in this session
grade          72a34f4d  SIGNOFF FAIL: setup -1.597 ns, u_scorer to the
                         column bank's A_ADDR[5] through the new pin buffer,
                         which legalization placed at (415.2, 139.9), 360 um
                         from the pin; the prop_tready path and the slew
                         passed; run stopped after the slack check
B2             bebb8411  stopped, since it carries the grade's layout
compact        ff94d948  not run in this session
=============  ========  ==================================================

A's figures at the slow corner: setup +1.088 ns (func), hold +0.086 ns fast
and +0.286 ns slow, shift +5.255 ns, 37.9 mW on the workload, drop 0.218%,
36,258 cells at synthesis, lines 99.5%, branches 97.4%, mutants 96.7% and
control mutants 95%, 1,024 cycles a row, 376 cycles of latency. Own checks
on A: floorplan and spare check (50 groups, nearest within 112 um, 50.3%
with spares), scan flush of 8 chains in 2,736 cycles, four-state check,
router antenna check and strict deck at 90%, fill report (41,805 decaps,
69.9% of the free row space), clock report.

What was not run
----------------

* The reset order at the held set's clock gate was checked only on the
  metal-only changes of commit 2506bad. The synthesized layouts merge the
  gate's AND into other cells, and no check times that order on them.
* No ``--release`` run and no single ``make signoff`` invocation was made.
* Capture patterns were not generated.
