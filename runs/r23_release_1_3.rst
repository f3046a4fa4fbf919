r23 Release 1.3
===============

A clean clone of commit 5c151b1 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` (110 minutes on 15 cores, the four configurations
side by side at 4 sign-off jobs each) and then ``make views`` (7 minutes).
The flow built A, B and the speed grade from synthesis to GDS and B1 from
B's final database, with the final DEF checksums of the record runs: A
000141fc, B 45ef6fc7, B1 26cad5eb and the speed grade 0f37a4cb. Every figure
of the four reports equals that of its record run (r18 for A, B and B1, r22
for the speed grade), and each record check passed 17 of 17 items. The
summary of ``make signoff``::

    SIGNOFF PASS ikebana_rpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb1_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: four configurations in 109 min, passed

Each configuration's own checks passed: clock-report, check-floorplan-final,
scan-sim-final, xcheck, antenna-margin-route, antenna-margin and fill-report,
with compare-layouts-final for B, revb1-135-compare-layouts-final for the
speed grade, and eco1-compare-layouts-final and eco1-mask-compare for B1.

The lock check was not applicable in the clone, which stands apart from the
locked files, so nothing was compared there. In the working checkout of the
same commit ``signoff run --only lock`` passed for all four configurations
(3, 3, 2 and 3 items).

Figures of the release reports (func, slow corner for setup):

====================  ==========  ==========  ==========  ===========
figure                A           B           B1          speed grade
====================  ==========  ==========  ==========  ===========
clk_core period       8.695 ns    8.695 ns    8.695 ns    7.407 ns
setup slack           +1.615      +0.905      +0.802      +0.305
hold slack (fast)     +0.050      +0.085      +0.085      +0.096
clk_core skew         0.191       0.207       0.207       0.189
static drop           0.220%      0.222%      0.222%      0.211%
power (typical)       35.4 mW     37.7 mW     37.7 mW     43.7 mW
cells at synthesis    35,163      37,679      37,605      37,714
====================  ==========  ==========  ==========  ===========

Views
-----

``make views`` wrote the views of A, B, B1 and the speed grade and checked
each (abstract against its final DEF, both netlists, four Liberty models
against the block's own timing, 28 port paths in func and 12 in shift within
0.005 ns). The speed grade's models are written at 7.407 ns::

    ABSTRACT PASS                                  (each configuration)
    NETLIST PASS: ikebana_rpe.v: 54435 instances, 0 physical-only, 201 ports, ikebana_rpe.func.sdc read back,
                  worst setup slack 0.274 ns, worst hold slack 0.213 ns       (speed grade)
    pins compared: 203 in build/views/a/ikebana_rpe.lef, 203 in build/views/b1_135/ikebana_rpe.lef, 262 shapes in common
    spare_map: 700 and 700 spare cells, 0 differ   (B, B1 and the speed grade against A)
    views-check-fails: 6 of 6 refusals seen

CI
--

``.ci/run`` with an empty HOME passed in a clean clone of commit 8a8fd87 in
12 min 27 s (run r22). The commits from it to 5c151b1 add only run records.
