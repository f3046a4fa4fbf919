r25 Release 1.4 record: revision B2 at 135 MHz
==============================================

``signoff run signoff/ikebana_rpe_revb1_135_eco1.toml -j 8 --record`` ran
on the working checkout at commit 89eed86, which holds B2's final bench
patch, with the layout of run r24 (final DEF checksum 23e89dce, GDS
1f392138). The sign-off run took 57 minutes at 8 jobs::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 382 s
    PASS  frozen       9 of 9 items passed, 478 s
    PASS  slack        39 of 39 items passed, 1059 s
    PASS  bench        16 of 16 items passed, 1982 s
    PASS  mutants      2 of 2 items passed, 3170 s
    PASS  drc          3 of 3 items passed, 3590 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_row=1024 bench_proposal_latency_cycles=376 synth_cells=37626
             die_area_um2=3.8424e+06 core_area_um2=3.7569e+06 cell_area_um2=1.0379e+06 wire_length_um=3.008e+06
             power_mw=43.748 period_ns=7.407 setup_slack_ns=0.30465 hold_slack_ns=0.096038 timed_endpoints=44598
             exceptions=16 excepted_endpoints=4282 max_delays_ns=7.407
    SIGNOFF PASS ikebana_rpe_revb1_135_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The timing, power and drop figures equal those of ``b2_try2`` in run r24.
The goals read 0 cells added, removed, moved and resized and 43 nets
rerouted. The mutant check caught 29 of 30 drawn and 19 of 20 control
mutants, with survivors 23 and 96 (``tb/plan.rst``), and coverage is 99.5% of
lines and 97.7% of branches. The bench's twelve runs took 39.8 s of
simulation (``rtl_simulation_s``), beside CI at full width, against 38.6 s on
a quieter machine. The rows of the other four configurations in
``runs/signoff.csv`` were not written again.

Own checks
----------

The own checks of B2 ran on the same DEF and GDS. Those that read the
sign-off run's own output ran after it::

    decap    38728 cells     454068 um2, 68.4% of the free row space
    leakage 43.0 uW in 161050 instances of the power report
    slow  at the clock gate the fall through the reset input ends by 1.546 ns, the rise through held_load starts at 2.062 ns, gate margin 0.517 ns
    fast  at the clock gate the fall through the reset input ends by 0.632 ns, the rise through held_load starts at 0.835 ns, gate margin 0.203 ns
    reset_order: the reset input falls before held_load can rise at the slow and fast corners (sign-off's parasitics)

The others ran in the session of run r24 on the same files and passed:
clock-report (three corners, both modes), check-floorplan-final with B2's
used spares, scan-sim-final on the grade's chains, xcheck on B2's RTL,
antenna-margin-route, antenna-margin (strict deck at 90%, no marker in 28
rules), b2-compare-layouts-final against the grade's final layout, and
b2-mask-compare (exactly Metal1 to Metal5 and Via1 to Via4 changed).
``make signoff`` runs all of them again in the release runs r26.

CI
--

``make ci`` in a clean worktree of commit 89eed86, with an empty HOME,
passed 33 of 33 steps in 23 min 17 s, beside this sign-off run at 8 jobs.
The bench lane, which now runs B2's copy, bench, unit sweep and expected
failure after B1's and the grade's benches, is the longest::

    ci: bench-b2 passed in 321 s on CPUs 10,11
    ci: b2-config-reset-sweep passed in 1 s on CPUs 10,11
    ci: bench-b2-fails passed in 312 s on CPUs 10,11
    ci: 33 steps in 23 min 17 s
    ci: 33 passed, 0 failed

Not checked
-----------

* Capture in scan mode was neither simulated nor timed.
* The unit sweep's cell-model run and the bench's sweeps have no delays; the
  order at the AND is judged by the timing check alone.
