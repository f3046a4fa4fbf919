r11 Sign-off of revision B
==========================

Commit b128cde was cloned into an empty folder, and both revisions were built
to GDS with ``make gds revb-gds`` (2 min 18 s, 8 threads). ``signoff run
signoff/ikebana_rpe_revb.toml --record`` ran on it (about 41 minutes with 7
jobs), then the project's own checks of ``make signoff`` on the same build. The final
DEFs of both revisions have the same checksums as those of the working
builds of runs r09 and r10. The run at half the antenna limits was made on
that working build of B.

The first full run of B, on the working build of commit 587fd20, had
passed every check but ``record``, which fails until a configuration has a
row in ``runs/signoff.csv``. This run wrote B's 15 figures there.

Report
------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  placement    3 of 3 items passed, 345 s
    PASS  crossings    8 of 8 items passed, 424 s
    PASS  bench        16 of 16 items passed, 606 s
    PASS  coverage     3 of 3 items passed, 608 s
    PASS  antenna      1 of 1 items passed, 639 s
    PASS  routing      6 of 6 items passed, 930 s
    PASS  power        4 of 4 items passed, 1060 s
    PASS  parasitics   3 of 3 items passed, 1130 s
    PASS  electrical   19 of 19 items passed, 1131 s
    PASS  corners      12 of 12 items passed, 1131 s
    PASS  slack        39 of 39 items passed, 1132 s
    PASS  lvs          12 of 12 items passed, 1237 s
    PASS  constrained  19 of 19 items passed, 1390 s
    PASS  clocks       16 of 16 items passed, 1390 s
    PASS  exceptions   3 of 3 items passed, 1390 s
    PASS  sdc          23 of 23 items passed, 1391 s
    PASS  ir           2 of 2 items passed, 1429 s
    PASS  rtl          6 of 6 items passed, 1566 s
    PASS  macros       15 of 15 items passed, 1760 s
    PASS  gatesim      24 of 24 items passed, 1889 s
    PASS  mutants      2 of 2 items passed, 2121 s
    PASS  drc          3 of 3 items passed, 2221 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ikebana_rpe_revb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the same build
----------------------------

==================================  ==============================================
check                               result
==================================  ==============================================
clock report, func and shift,       clk_core 1.675 to 1.886 ns at slow (spread
slow, typical and fast              0.211 ns), clk_reg spread 0.019 ns
floorplan and scan check            PASS, utilization 51.3%, chains 7 x 1,339 to
                                    1,340 and 334
scan shift simulation, routed       SCAN PASS, 8 chains flushed in 2,808 cycles
four-state check (``RPE_REV_B``)    XCHECK PASS, 651 samples
layout comparison, final DEFs       PASS: die, 432 rows, 14 track grids,
                                    13 macros, 203 pins, 21 blockages, 9 vias,
                                    42,366 grid shapes
strict antenna deck                 no marker in 28 rules
same deck at half the limits        2,352 markers, worst cumulative ratio 199.9
                                    (Metal1 to Metal4, gate at 1,322.6,
                                    1,071.9 um)
==================================  ==============================================

The worst antenna ratio sits 0.05% under the limit of 200. It passes, and
was left so, since a change to B's routing would need another full sign-off.

=============================  ===============  ===============
figure                         A (r06, r12)     B (r11)
=============================  ===============  ===============
setup slack, func, slow        +1.117 ns        +1.318 ns
hold slack, func, fast / slow  +0.096 / +0.312  +0.077 / +0.284
setup slack, shift, slow       +4.905 ns        +5.814 ns
clock skew, clk_core           0.266 ns         0.237 ns
clock slew, worst              55 ps            67 ps
static IR drop, worst rail     0.198%           0.181%
power, workload at typical     35.5 mW          37.2 mW
cell area (placed cells)       963,731 um2      1,021,139 um2
wire length                    2.94 m           3.23 m
coverage, lines / branches     99.5% / 97.5%    99.5% / 97.7%
mutants, all / control         96.7% / 95%      96.7% / 95%
=============================  ===============  ===============

Two drawn mutants survive in B as in A, the inverted write clock of a
column-state bank and the status snapshot load without its reset
(``tb/plan.rst``).
