r19 Release 1.2
===============

A clean clone of commit 80204cd with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` (88 minutes on 15 cores, the three revisions
side by side at 5 sign-off jobs each) and then ``make views`` (216 s).
The flow built A and B from synthesis to GDS and B1 from B's final database,
with the final DEF checksums of the record runs: A 000141fc, B 45ef6fc7 and
B1 26cad5eb. Every figure of the three reports equals the record run r18's
(the bench's simulation time aside). The sign-off lines::

    SIGNOFF PASS ikebana_rpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb_eco1: 31 passed; not applicable: rebuilt, levels, faults

B1's ``record`` check passed 17 of 17 items against ``runs/signoff.csv``.

Own checks
----------

The summary of ``make signoff`` (one line for each own check)::

    SIGNOFF PASS ikebana_rpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: clock-report PASS
    signoff: check-floorplan-final PASS
    signoff: scan-sim-final PASS
    signoff: xcheck PASS
    signoff: antenna-margin-route PASS
    signoff: antenna-margin PASS
    signoff: fill-report PASS
    SIGNOFF PASS ikebana_rpe_revb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: clock-report PASS
    signoff: check-floorplan-final PASS
    signoff: scan-sim-final PASS
    signoff: xcheck PASS
    signoff: antenna-margin-route PASS
    signoff: antenna-margin PASS
    signoff: fill-report PASS
    signoff: compare-layouts-final PASS
    SIGNOFF PASS ikebana_rpe_revb_eco1: 31 passed; not applicable: rebuilt, levels, faults
    signoff: clock-report PASS
    signoff: check-floorplan-final PASS
    signoff: scan-sim-final PASS
    signoff: xcheck PASS
    signoff: antenna-margin-route PASS
    signoff: antenna-margin PASS
    signoff: fill-report PASS
    signoff: eco1-compare-layouts-final PASS
    signoff: eco1-mask-compare PASS
    signoff: three revisions in 88 min, passed

Views
-----

``make views`` wrote the views of A, B and B1 and checked each:

    ABSTRACT PASS (each revision's LEF against its final DEF)
    pins compared: 203 in build/views/a/ikebana_rpe.lef, 203 in build/views/b1/ikebana_rpe.lef, 262 shapes in common
    ABSTRACT PASS
    spare_map: 700 spare cells in 50 groups written to build/views/b1/ikebana_rpe.spares.csv, 46 used in 7 groups
    spare_map: 700 and 700 spare cells, 0 differ          (B and B1 against A)
    NETLIST PASS, 9 lines; MODEL PASS, 12 lines; VIEWS PASS, 12 lines (4 corners and modes each)
    views-check-fails: 6 of 6 refusals seen

CI
--

``make ci`` through ``.ci/run`` with an empty HOME, in another clean clone of
80204cd and while this run was going, passed in 27 minutes (``ci: 23 passed,
0 failed``); its new step ``bench-b1`` passed 16 of 16 runs of B1's bench on
the patched copy. In the same clone ``make bench-b1-fails`` saw B1's bench
fail on B's RTL::

    fail run/test=registers: BENCH FAIL registers: address 0a reads 00000000 after reset, expected 00000001
    fail run/test=small,also=false_pair: BENCH FAIL false_pair: tests/cases/false_pair_1: proposal 0: expected 0003006310210003 ...
    bench-b1-fails: B1's expectations were refused by B's RTL

Commits after 80204cd change only documents, run records and the picture of
B1's change.
