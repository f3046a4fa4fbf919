r14 Spare cells, decaps and antenna margin
==========================================

The runs of this record took both revisions from the layout of release 1.0
(commit 01add00, run r13) to that of release 1.1 on the working build, with
8 threads for the flow. Each flow run from the floorplan to the GDS took
about 70 s a revision.

Spare cells on a placed and routed trial
----------------------------------------

The spare stage (``flow/spares.tcl``) placed 50 groups of 14 cells before
global placement. A first routed layout of A went through the logic checks
of the sign-off command with ``signoff run --only
structure,equiv,rtl,crossings,gatesim,electrical,placement,clocks,size``.
Every check passed: the spare flops, with their clock and reset tied low
and their outputs open, need no entry in the configuration, and the
equivalence proof and the register-level comparison with the RTL ignore
them::

    PASS  structure    7 of 7 items passed, 23 s
    PASS  crossings    8 of 8 items passed, 41 s
    PASS  electrical   19 of 19 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  clocks       16 of 16 items passed, 296 s
    PASS  rtl          6 of 6 items passed, 309 s
    PASS  gatesim      24 of 24 items passed, 592 s

The flow's own check of the constraints lists the 50 spare clock pins as
unclocked, which is their design, so it skips pins of spare cells and
nothing else. ``signoff run --early`` on the placed layout passed
(``constrained 19 of 19``). The floorplan check of the placed layouts
reports::

    spare cells: 50 groups, 700 cells, 8800 um2 (0.99% of the placed cells)
    spare cells: nearest group at most 112 um from a point of the band, 885 um from any placeable point
    utilization with spares: 48.6% (netlist 819036 um2 and spares 8800 um2 over 1702130 um2)

for A, and 0.93% and 51.8% for B. ``make check-floorplan-fails`` removed
group g17 and cut ``spare_g03_nand2_0/A`` from its tie net in a copy of A's
placed DEF, and the check refused it::

    FAULT: spare input spare_g03_nand2_0/A floats
    FAULT: spare group g17 is missing
    FAULT: 49 spare groups, the plan has 50

Antenna margin
--------------

The strict deck at 90% of the limits (``make antenna-margin``) on the GDS of
release 1.0 of B failed, as it must::

    worst cumulative ratio among the markers: 199.9 (sum_m1_m4) at polygon: (1322.56,1071.92;1322.56,1073.04;1322.69,1073.04;1322.69,1071.92)
    ANTENNA FAIL: 154 markers

The 17 gates above 180 in that report were traced to their cells, and the
router's own check on the same layout gives the same ratio for the worst
one: input B1 of ``_48523_`` (a22oi_1) at 199.86 on Metal4 (167.1 of it on
Metal4 itself, 31.1 on Metal3), with no diffusion joined below Metal5. Its
model and the strict deck agree, but the router cures antenna violations on
its detailed routes only up to the limit, while the margin of the repair on
global routes covers only the estimate. The route stage therefore repairs
the detailed routes again with a margin of 10% and routes the changed nets,
three rounds, before the fill. The router's check at 90% of the limits
(``make antenna-margin-route``, a run-time copy of the technology LEF with
every ratio scaled) finds 15 nets over 90% in release 1.0 of B and none in
the new layouts of A and B.

The strict deck on the new layouts (working build, the GDS of the trial
below):

=================================  ======================  ======================
run                                revision A              revision B
=================================  ======================  ======================
90% of the limits                  no marker               no marker
half the limits, gates over half   431 (1,929 markers)     490 (2,216 markers)
worst cumulative ratio             178.5 (Metal1, Metal2)  179.1 (Metal1 to 4)
release 1.0, gates over half       507                     528
release 1.0, worst ratio           198.7                   199.9
=================================  ======================  ======================

Decaps and fill
---------------

The fill step puts decap cells into the free row space first (decap_8, then
decap_4) and plain fill into the gaps of one to three sites. ``scripts/fill_report.py``, which counts them and reads their
leakage from the power report's instance table, refused a table without its
leakage column and a DEF without components (exit 2 for each). A first try
with the decap cells alone in one fill call stopped on the first gap
narrower than a decap cell, so decaps and the two small fill cells go into
one call, widest first. The router runs again after the fill.

Revision B at global route
--------------------------

With the spares in, B's first global route overflowed on one gcell edge of
channel RB, at (741.6, 900.0) um, where the TopMetal1 strap at x = 741.6 um
crosses the channel and its via stacks take horizontal tracks (capacity 21,
usage 22). Metal3 carried the overflow and Metal5 was 12% used. With a
Metal3 reserve of 0.45 in place of 0.5 the first route passed, but after
repair two edges of the same column overflowed by one. With 0.4 both routes
passed with no overflow and the router left no marker. The setting is B's
alone (``flow/settings_revb.tcl``). A keeps 0.5.

The buffer chain on prop_tready
-------------------------------

In release 1.0 the worst func path of A (+1.117 ns, r13) ran from
prop_tready through eight buffers in series, about 2.9 ns, to the enables
of u_proposal_out's 63 slice registers. The pin stands at the east edge in
channel F (2320.4, 180.2 um), and the slice registers stand along the
channel and at its west mouth, from x = 1,433 to 2,277 um. The repair
buffers such a net along its route: each buffer drives the next one and the
6 or 7 loads beside it, within the fanout limit of 8, so a net that runs
850 um down a channel becomes a chain with loads on every stage. The path
met its target by over 1 ns, so sizing left the buffers at X1 and X2. The
chain forms in timing-driven global placement (8 buffers and inverters in
series in the new layout of A) and repair after placement shortens it (5).

Four changes to the flow were tried on A, each judged at the routed layout
by the flow's extracted timing:

.. list-table::
   :header-rows: 1

   * - change
     - most buffers and inverters in series
     - WNS (ns)
     - result
   * - none (the release 1.1 flow)
     - 5
     - +1.500
     - kept
   * - setup repair of failing paths alone
     - 7
     - +0.428
     - worse
   * - period priced higher against area
     - 6
     - +1.483
     - no gain
   * - no buffering in global placement
     - 7 (after the clock tree)
     - +0.753 (after the clock tree)
     - global route overflowed
   * - slice registers held at the west mouth of channel F
     - 7 (after the clock tree; 2 on the worst path)
     - +0.323 (after the clock tree)
     - 146 gcell edges overflowed

None was kept. The cause is the distance from the pin to the slice, which
the pins of both revisions fix (the floorplan holds the proposal pins in
channel F). In the release 1.1 layout of A the prop_tready paths meet by
+1.924 ns in the flow's extracted timing, with 5 buffers and inverters in
series, and the worst func path of A runs from ``u_assoc.queue_score[1]``
to ``u_scorer.estimate3[13]``. The chain stays listed as a known limitation.

Sign-off trial of both revisions
--------------------------------

``signoff run`` of both configurations on the working build, without
``--record``, passed every check but ``record``, whose setup figure moved by
more than its bound in both revisions. A's worst setup slack rose from
+1.117 to +1.615 ns and B's fell from +1.318 to +0.905 ns::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 1.6152, recorded as 1.1166 (within 0.174)
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.90517, recorded as 1.3179 (within 0.174)

The final DEFs of this trial have the checksums of a clean build of commit
aaf396b (A 000141fc, B 45ef6fc7), on which the record runs r15 were made.
The DRC deck found no marker in either layout, so the decap cells placed
before the last route keep M1.b.

A's worst path moved off prop_tready (above) to the association queue's
score, ``u_assoc.queue_score[1]`` to ``u_scorer.estimate3[13]``.

B's worst path now runs from ``u_assoc.previous_slot[2]`` to
``u_assoc.g_queue[1].g_slot[4].slot_data[16]``. A NOR2 (X1) at (829.4,
842.9) um in the band drives five loads 400 to 540 um west of it, in channel
RB, through 140 fF, with a slew of 1.78 ns and 1.43 ns of delay. A third of
the association queue's slot registers stand west of the band in both
releases (124 of 368 now, 126 in release 1.0), so the structure is not new.
The spares moved this driver and its loads apart. The path meets, and no
repair was added for it.

Figures that moved
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - A, r13
     - A, trial
     - B, r13
     - B, trial
   * - setup, func, slow (ns)
     - +1.117
     - +1.615
     - +1.318
     - +0.905
   * - hold, fast (ns)
     - +0.096
     - +0.050
     - +0.077
     - +0.085
   * - hold, slow (ns)
     - +0.312
     - +0.197
     - +0.284
     - +0.284
   * - setup, shift, slow (ns)
     - +4.905
     - +5.651
     - +5.814
     - +5.759
   * - worst static drop
     - 0.198%
     - 0.220%
     - 0.181%
     - 0.222%
   * - power (mW)
     - 35.48
     - 35.39
     - 37.18
     - 37.70
   * - leakage (uW)
     - 14.2
     - 46.5
     - 14.8
     - 42.7
   * - wire length (mm)
     - 2,940.5
     - 2,930.1
     - 3,230.3
     - 3,283.6
   * - cell area (um2)
     - 963,731
     - 974,017
     - 1,021,139
     - 1,033,941

* Setup is explained above for both revisions.
* A's fast hold is now set by the data inputs of the column-state SRAMs.
  ``u_column_tracker.write_word[27]`` drives ``B_DIN[27]`` of both banks
  directly, with 0.164 ns from its clock, against the SRAM's hold time of
  0.329 ns after its early clock (0.412 ns), and meets by 0.050 ns. The
  flow's own extracted timing gives +0.076 ns there. Its last hold repair
  works on global routes, with a margin of 0.1 ns, ahead of the antenna
  rounds and the route after the fill.
* The worst drop moved from the east edge (a hold buffer at 2309.7, 170.3
  um in A) to the far west end of channel CS, a clock leaf buffer at (36.8,
  1380.1) in A and a port buffer at (12.2, 1379.5) on VSS and a fill cell's
  rail at (734.6, 286.7) on VDD in B, while A's average drop on VSS fell
  from 0.350 to 0.323 mV. The figures stay under a tenth of the
  specification's 3%.
* Leakage grew by the decap cells (32.2 uW in A, 27.6 uW in B, from the
  power report's instance table) and 0.10 uW of spares, 0.1% of the total
  power. B's clock power rose by 0.46 mW with a mean clk_core arrival 61 ps
  later at the slow corner (1.877 ns).
* Cell area grew by the spares (8,800 um2) and by 1,486 um2 (A) and 4,002
  um2 (B) of other cells. Wire length stayed within 2%.
