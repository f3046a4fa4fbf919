r27 Release 1.4 with status_first_copy in B2's bench
====================================================

B2's bench gained status_first_copy (commit c4f20c1), a register reset alone
swept over 16 successive core cycles at a fixed release phase, which must not
move the clk_reg edge at which FRAMES first gives the core's count
(``tb/plan.rst``, section Revision B2 at 135 MHz). The change touches only
``eco/b2_bench.patch`` and B2's design file, so the release was made again on
that commit. Two runs decided it.

Bench checks of B2
------------------

``signoff run signoff/ikebana_rpe_revb1_135_eco1.toml -j 4 --only
lock,design,bench,coverage,mutants,gatesim`` ran on the working checkout of
c4f20c1, beside the release run below, in 46 minutes::

    PASS  bench        16 of 16 items passed, 1205 s
    PASS  coverage     3 of 3 items passed, 1186 s
    PASS  gatesim      24 of 24 items passed, 2521 s
    PASS  mutants      2 of 2 items passed, 2756 s
    SIGNOFF PARTIAL ikebana_rpe_revb1_135_eco1 (not signed off): 6 passed; not run: size, equiv, ...

The mutant check caught mutant 96 (``u_status_cdc.snapshot_load is never
reset``) in run ``test=malformed,also=status_first_copy``, so it now catches
29 of 30 drawn mutants and 20 of 20 control mutants. Mutant 23 (B_CLK of
column-state bank 1 inverted) is the one survivor. Coverage stays at 99.5% of
lines and 97.7% of branches. The clock items read::

    clock/clk_core  period_ns is 7.407; the runs applied 7.407 ns
    clock/clk_reg   period_ns is 20.0; the runs applied 20.0, 20.14 ns

The 20.14 ns is the malformed run's average, with clk_reg locked to three
core periods (22.221 ns) for the test's part of it.

Release
-------

A clean clone of c4f20c1 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` (130 minutes on 15 cores, the five configurations
side by side at 4 sign-off jobs each, with the run above beside them for its
first 46 minutes) and ``make views`` (11 minutes, in the same clone while the
sign-off runs went on). The flow rebuilt every layout to the final DEF
checksums of release 1.3 and r26: A 000141fc, B 45ef6fc7, B1 26cad5eb, the
speed grade 0f37a4cb and B2 23e89dce. The summary::

    SIGNOFF PASS ikebana_rpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb1_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb1_135_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: five configurations in 130 min, passed

Each record check passed 17 of 17 items, and every figure of the five
reports equals that of r26, except two of B2's. Its control mutants rose
from 95% to 100%, and its bench took 42.4 s of simulation (39.8 s in r26)
with five sign-off runs and the partial run sharing the machine. The other
four benches took 30.8 to 34.5 s. Every own check of the five passed, as in
r26: clock-report, check-floorplan-final, scan-sim-final, xcheck,
antenna-margin-route, antenna-margin and fill-report for each, the layout
comparisons of B, B1, the speed grade and B2, the mask comparisons of B1 and
B2, and B2's order check on both extractions::

    compare_gds_layers: PASS, the changed layers are Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4 as expected
    reset_order: the reset input falls before held_load can rise at the slow and fast corners (own extraction)
    reset_order: the reset input falls before held_load can rise at the slow and fast corners (sign-off's parasitics)

``make views`` wrote and checked the views of the five configurations, with
B2's spare map marking 12 used spares in 3 groups and six of six damaged
copies refused.

``make frozen-check`` ran in the same clone after the sign-off runs and found
revision A's netlist identical to that of the frozen RTL (235,222 lines,
35,163 cells).

CI
--

``.ci/run`` in a clean clone of commit 347cc0a, which adds only documents
and run records to c4f20c1, with HOME pointing at no folder, passed on the
machine after the release run::

    ci: bench-b2 passed in 256 s on CPUs 10,11
    ci: b2-config-reset-sweep passed in 0 s on CPUs 10,11
    ci: bench-b2-fails passed in 265 s on CPUs 10,11
    ci: 33 steps in 18 min 39 s
    ci: 33 passed, 0 failed

Not checked
-----------

* The lock check was not applicable in the clone, which stands apart from
  the locked files.
* B2's record run r25 was not repeated with the new bench. The release run's
  record check compares B2's recorded figures and passes all 17 items.
* Capture in scan mode was neither simulated nor timed.
