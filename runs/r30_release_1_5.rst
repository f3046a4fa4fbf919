r30 Release 1.5
===============

A clean clone of commit ec2ab1f with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release`` for the six configurations, side by side at
4 sign-off jobs each, with ``make ci`` in a second clean clone beside it for
its first 21 minutes. The flow rebuilt every layout to its known final DEF:
A 000141fc, B 45ef6fc7, B1 26cad5eb, the speed grade 0f37a4cb, B2 23e89dce
and the compact derivative 2e9d1cfb, the layout of its record run r29.

The run ended after 87 minutes with four SIGNOFF PASS and two sign-off runs
killed by the kernel for want of memory, those of B and B2, at 1,287 s, when
six runs and the CI's mutant builds held the machine's 47 GB::

    SIGNOFF PASS ikebana_rpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    /bin/bash: line 6:  3950 Killed   signoff run signoff/ikebana_rpe_revb.toml -j 4 --release --out build/signoff/ikebana_rpe_revb
    SIGNOFF PASS ikebana_rpe_revb_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb1_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    /bin/bash: line 6:  5190 Killed   signoff run signoff/ikebana_rpe_revb1_135_eco1.toml -j 4 --release --out build/signoff/ikebana_rpe_revb1_135_eco1
    SIGNOFF PASS ikebana_rpe_revb2_135_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: six configurations in 87 min, FAILED

Their own checks ran on, and the fill report of each failed for want of the
killed run's power table. ``make signoff-b SIGNOFF_FLAGS=--release`` and
``make signoff-b2 SIGNOFF_FLAGS=--release`` then ran again in the same clone,
on the same built layouts, once the other runs had ended::

    SIGNOFF PASS ikebana_rpe_revb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb1_135_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

So every configuration has a release SIGNOFF PASS from this clean checkout,
but not from one ``make signoff`` invocation. The lock check is not
applicable in a clone outside the project's workspace, as in every release
run.

Record checks and figures
-------------------------

Each record check passed (17 of 17 items for A, B, B1, the grade and B2,
18 of 18 for the derivative), and the derivative's figures equal those of
its record run r29: setup +0.482 ns, fast hold +0.076 ns, 43.48 mW, drop
0.244%, wire 2.734 m, cells 1,042,150 um2. Its bench took 23.3 s of
simulation.

Own checks
----------

Every own check of the six passed: clock-report, check-floorplan-final,
scan-sim-final, xcheck, antenna-margin-route, antenna-margin and fill-report
for each (B's and B2's in their second runs), the layout comparisons of B,
B1, the speed grade and B2 with their sources, the mask comparisons of B1 and
B2, B2's order check on both extractions, and the derivative's final density
by region::

    signoff: compact-density-final PASS
    density_map: band        712551 um2, mean  74.2%, fullest bin  92.2% at (1000, 80) um, mean ceiling 80% ok, bin ceiling 95% ok
    compare_gds_layers: PASS, the changed layers are Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4 as expected
    reset_order: the reset input falls before held_load can rise at the slow and fast corners (sign-off's parasitics)

The second runs of B and B2 took 62 and 67 minutes with their own checks.

``make views`` wrote and checked the views of the six configurations in the
same clone in 6 min 48 s, with the derivative's abstract of its plain outline
and seven of seven damaged copies of its views refused, and six of six for
A's. ``make frozen-check`` found revision A's netlist identical to that of
the frozen RTL (235,222 lines, 35,163 cells).

CI
--

``.ci/run`` in a clean clone of ec2ab1f, with HOME pointing at no folder,
passed its 38 steps in 21 min 30 s beside the release run::

    ci: compact-place passed in 66 s on CPUs 12,13
    ci: compact-check-floorplan passed in 21 s on CPUs 12,13
    ci: compact-check-floorplan-fails passed in 180 s on CPUs 12,13
    ci: compact-equivalence passed in 36 s on CPUs 12,13
    ci: early-compact passed in 73 s on CPUs 12,13
    ci: 38 steps in 21 min 30 s
    ci: 38 passed, 0 failed

Second invocation
-----------------

To have all six pass in one invocation, ``make signoff
SIGNOFF_FLAGS=--release`` ran again in the same clone at 17:24, with nothing
else on the machine and the stages finding their inputs unchanged. After 30
minutes the kernel killed the sign-off runs of B1 and B2 for want of memory
(45 of 47 GB in use), and the run was stopped. Six sign-off runs at 4 jobs
each do not fit the machine side by side, with or without CI beside them.
``make signoff`` now runs at most four at a time (``SIGNOFF_PARALLEL``,
commit b911ee2), as five did in r26 and r27. No release run has been made
with that change, so release 1.5 has no single ``make signoff`` invocation
in which all six configurations pass.
