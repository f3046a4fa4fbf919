r26 Release 1.4
===============

A clean clone of commit 1fc6107 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` (129 minutes on 15 cores, the five
configurations side by side at 4 sign-off jobs each) and ``make views`` (12
minutes, started in the same clone while the sign-off runs went on). The
flow built A, B and the speed grade from synthesis to GDS, B1 from B's final
database and B2 from the grade's, with the final DEF checksums of the record
runs: A 000141fc, B 45ef6fc7, B1 26cad5eb, the speed grade 0f37a4cb and B2
23e89dce. The summary of ``make signoff``::

    SIGNOFF PASS ikebana_rpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb1_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb1_135_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: five configurations in 129 min, passed

Every figure of the five reports equals that of its record run (r18 for A, B
and B1, r22 for the speed grade, r25 for B2), and each record check passed
17 of 17 items. Each configuration's own checks passed: clock-report,
check-floorplan-final, scan-sim-final, xcheck, antenna-margin-route,
antenna-margin and fill-report, with compare-layouts-final for B,
revb1-135-compare-layouts-final for the speed grade, eco1-compare-layouts-final
and eco1-mask-compare for B1, and for B2::

    compare_layouts: PASS, equal: die, 432 rows, 14 track grids, 13 macros, 203 pins, 21 blockages, 9 vias, 42366 grid shapes
    compare_gds_layers: PASS, the changed layers are Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4 as expected
    reset_order: the reset input falls before held_load can rise at the slow and fast corners (own extraction)
    reset_order: the reset input falls before held_load can rise at the slow and fast corners (sign-off's parasitics)

``make frozen-check`` ran in the same clone after the sign-off runs and found
revision A's netlist identical to that of the frozen RTL (235,222 lines,
35,163 cells). The strict antenna decks of the five ran side by side after
their sign-off runs and took most of the last 30 minutes.

The lock check was not applicable in the clone, which stands apart from the
locked files. In the working checkout ``signoff run --only lock`` passes for
the five configurations.

Figures of the release reports (func, slow corner for setup):

====================  ==========  ==========  ==========  ===========  ===========
figure                A           B           B1          speed grade  B2
====================  ==========  ==========  ==========  ===========  ===========
clk_core period       8.695 ns    8.695 ns    8.695 ns    7.407 ns     7.407 ns
setup slack           +1.615      +0.905      +0.802      +0.305       +0.305
hold slack (fast)     +0.050      +0.085      +0.085      +0.096       +0.096
hold slack (slow)     +0.197      +0.284      +0.283      +0.275       +0.275
shift setup (slow)    +5.651      +5.759      +5.758      +3.962       +3.962
clk_core skew         0.191       0.207       0.207       0.189        0.189
static drop           0.220%      0.222%      0.222%      0.211%       0.211%
power (typical)       35.4 mW     37.7 mW     37.7 mW     43.7 mW      43.7 mW
cells at synthesis    35,163      37,679      37,605      37,714       37,626
nets rerouted         none        none        114         none         43
====================  ==========  ==========  ==========  ===========  ===========

``make views`` wrote and checked the views of the five configurations in
``build/views/{a,b,b1,b1_135,b2_135}``. B2's Liberty models are written at
7.407 ns and agree with the block's timing within 0.005 ns on 28 func and 12
shift port paths at both corners, its LEF pins equal A's, and its spare map
equals A's with 12 spares of 3 groups marked used::

    spare_map: 700 spare cells in 50 groups written to build/views/b2_135/ikebana_rpe.spares.csv, 12 used in 3 groups
    views-check-fails: 6 of 6 refusals seen

CI
--

``.ci/run`` in a clean clone of commit 7cd45b6, which adds only documents
and run records to 1fc6107, with HOME pointing at no folder, passed on the
idle machine::

    ci: bench-b2 passed in 289 s on CPUs 10,11
    ci: b2-config-reset-sweep passed in 0 s on CPUs 10,11
    ci: bench-b2-fails passed in 251 s on CPUs 10,11
    ci: 33 steps in 19 min 6 s
    ci: 33 passed, 0 failed
