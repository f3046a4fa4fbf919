r13 Release 1.0
===============

Commit 01add00 was cloned into an empty folder with an empty build folder, and
the README's commands were run: ``make ci``, then ``make signoff
SIGNOFF_FLAGS=--release`` and ``make views``. Every later commit up to the
release changes only documents, run records, one comment in
``flow/signoff.mk`` and the damaged-copy test of the views.

* ``make ci`` (through ``.ci/run`` with an empty HOME): 22 passed, 0 failed,
  in about 18 minutes.
* ``make signoff SIGNOFF_FLAGS=--release``: both revisions built from
  nothing to GDS, SIGNOFF PASS with the release bars for each, and every own
  check passed. ``signoff: both revisions in 101 min, passed`` (6,061 s on
  15 cores, with 8 sign-off jobs).
* ``make views``: both revisions' views written and checked, 155 s. The
  damaged-copy test of the views gained a netlist case in commit 5038657,
  and ``make views-check-fails`` at that commit on the same build saw all
  5 refusals.

The first call, with ``SIGNOFF_FLAGS="--release --record"``, stopped at once
for each revision with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``. The release runs therefore
compared their figures with ``runs/signoff.csv`` as recorded by runs r06
(A) and r11 (B), and every figure lay within the record's bounds (``record
17 of 17 items passed`` in both). The final DEFs of both revisions have the
checksums of those runs' layouts (A d138a916, B ee745d0b). After the
release runs, ``signoff run --record`` of each configuration on the same
build (about 28 and 24 minutes) gave SIGNOFF PASS with 29 checks and wrote
``runs/signoff.csv``, which came out byte for byte as committed.

Sign-off reports
----------------

Revision A, ``signoff run signoff/ikebana_rpe.toml -j 8 --release``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 38 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  antenna      1 of 1 items passed, 368 s
    PASS  parasitics   3 of 3 items passed, 476 s
    PASS  bench        16 of 16 items passed, 476 s
    PASS  electrical   19 of 19 items passed, 480 s
    PASS  corners      12 of 12 items passed, 484 s
    PASS  slack        39 of 39 items passed, 498 s
    PASS  crossings    8 of 8 items passed, 547 s
    PASS  routing      6 of 6 items passed, 710 s
    PASS  coverage     3 of 3 items passed, 1042 s
    PASS  macros       15 of 15 items passed, 1113 s
    PASS  drc          3 of 3 items passed, 1248 s
    PASS  power        4 of 4 items passed, 1283 s
    PASS  clocks       16 of 16 items passed, 1324 s
    PASS  constrained  19 of 19 items passed, 1324 s
    PASS  exceptions   3 of 3 items passed, 1325 s
    PASS  sdc          23 of 23 items passed, 1325 s
    PASS  ir           2 of 2 items passed, 1503 s
    PASS  lvs          12 of 12 items passed, 1545 s
    PASS  gatesim      24 of 24 items passed, 1581 s
    PASS  rtl          7 of 7 items passed, 1645 s
    PASS  mutants      2 of 2 items passed, 1679 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ikebana_rpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B, ``signoff run signoff/ikebana_rpe_revb.toml -j 8 --release``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 68 s
    PASS  placement    3 of 3 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  grid         7 of 7 items passed, 266 s
    PASS  bench        16 of 16 items passed, 376 s
    PASS  crossings    8 of 8 items passed, 481 s
    PASS  routing      6 of 6 items passed, 732 s
    PASS  coverage     3 of 3 items passed, 734 s
    PASS  parasitics   3 of 3 items passed, 795 s
    PASS  corners      12 of 12 items passed, 795 s
    PASS  electrical   19 of 19 items passed, 795 s
    PASS  slack        39 of 39 items passed, 796 s
    PASS  constrained  19 of 19 items passed, 1046 s
    PASS  exceptions   3 of 3 items passed, 1046 s
    PASS  clocks       16 of 16 items passed, 1046 s
    PASS  sdc          23 of 23 items passed, 1046 s
    PASS  power        4 of 4 items passed, 1050 s
    PASS  drc          3 of 3 items passed, 1110 s
    PASS  macros       15 of 15 items passed, 1192 s
    PASS  lvs          12 of 12 items passed, 1201 s
    PASS  ir           2 of 2 items passed, 1224 s
    PASS  rtl          6 of 6 items passed, 1229 s
    PASS  gatesim      24 of 24 items passed, 1405 s
    PASS  mutants      2 of 2 items passed, 1536 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ikebana_rpe_revb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both reports carry the same notes as runs r11 and r12, among them that the
kit's extra DRC rules were not run (``the kit's extra rules were not run:
this is a release of over 10,000 cells``), that density was not checked, and
that the mutant check's survivors are mutants 23 and 96 in both revisions.

Figures
-------

======================================  ================  ================
figure (report.json)                    A                 B
======================================  ================  ================
setup slack, func, slow                 +1.117 ns         +1.318 ns
setup slack, shift, slow                +4.905 ns         +5.814 ns
hold slack, func, fast / slow           +0.096 / +0.312   +0.077 / +0.284
clock skew, clk_core                    0.266 ns          0.237 ns
port skew                               0.085 ns          0.080 ns
clock slew, worst                       55 ps             67 ps
static IR drop, worst rail              0.198%            0.181%
power, workload at typical              35.5 mW           37.2 mW
cells at synthesis                      35,163            37,679
cell area, placed                       963,731 um2       1,021,139 um2
wire length                             2.94 m            3.23 m
worst row, worst proposal latency       1,024, 376        1,024, 376
coverage, lines / branches              99.5% / 97.4%     99.5% / 97.7%
mutants, all / control                  96.7% / 95%       96.7% / 95%
======================================  ================  ================

Own checks of ``make signoff``
------------------------------

==================================  ===========================  ===========================
check                               A                            B
==================================  ===========================  ===========================
clock report, func and shift,       clk_core 1.639 to 1.890 ns   clk_core 1.675 to 1.886 ns
three corners                       at slow, clk_reg 0.829 to    at slow, clk_reg 0.851 to
                                    0.851 ns                     0.870 ns
floorplan and scan check, routed    PASS, 48.1%, chains 7 x      PASS, 51.3%, chains 7 x
                                    1,257 to 1,258 and 334       1,339 to 1,340 and 334
scan shift simulation, routed       SCAN PASS, 2,644 cycles      SCAN PASS, 2,808 cycles
four-state check                    XCHECK PASS, 651 samples     XCHECK PASS, 651 samples
strict antenna deck                 no marker in 28 rules        no marker in 28 rules
same deck at half the limits        worst ratio 198.7            worst ratio 199.9
layout comparison with A            .                            PASS, die, 432 rows, 14
                                                                 track grids, 13 macros,
                                                                 203 pins, 21 blockages, 9
                                                                 vias, 42,366 grid shapes
==================================  ===========================  ===========================

The runs at half the antenna limits (``make antenna-margin``, 16 and 31
minutes) are not part of ``make signoff``. They were run on the release build
after ``make views``, and list 2,288 (A) and 2,352 (B) gates between half
and the whole limit.

Views
-----

``make views`` on the release build:

=================================  ================================  ================================
check                              A                                 B
=================================  ================================  ================================
abstract against the routed DEF    ABSTRACT PASS, 203 pins, 262      ABSTRACT PASS, 203 pins, 262
                                   shapes, open only around pins     shapes, open only around pins
netlists and SDC read-back         49,522 instances (128,113 with    52,581 instances (128,444 with
                                   physical-only cells), func        physical-only cells), func
                                   setup +1.075 ns at slow           setup +1.239 ns at slow
arcs of the four models            MODEL PASS, func 58 inputs and    MODEL PASS, as A
                                   100 outputs, shift 8 and 8
model against the block's timing   VIEWS PASS, 80 port paths, at     VIEWS PASS, 80 port paths, at
                                   most 1 ps apart                   most 1 ps apart
pins of A and B                    ABSTRACT PASS, 203 pins and 262   .
                                   shapes in common
damaged copies                     4 of 4 refusals seen, 5 of 5      .
                                   with the netlist case of 5038657
=================================  ================================  ================================

The slacks of the SDC read-back are OpenROAD's, on the views' own
extraction, and are not sign-off figures (the sign-off command gave
+1.117 ns and +1.318 ns).
