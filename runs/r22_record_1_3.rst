r22 Release 1.3 record: the speed grade
=======================================

``make signoff-revb1-135 SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ran on a
clone of commit 7ce6238 with the working build, whose A, B and B1 layouts are
those of release 1.2 (final DEF checksums 000141fc, 45ef6fc7, 26cad5eb). The
flow's stages of the speed grade ran again, because their settings and the
placement stage's report had changed since run r21, and gave the same final
DEF (checksum 0f37a4cb). The sign-off run took 50 minutes at 8 jobs::

    PASS  slack        39 of 39 items passed, 734 s
    PASS  drc          3 of 3 items passed, 3000 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_row=1024 bench_proposal_latency_cycles=376 synth_cells=37714
             die_area_um2=3.8424e+06 core_area_um2=3.7569e+06 cell_area_um2=1.0379e+06 wire_length_um=3.0071e+06
             power_mw=43.748 period_ns=7.407 setup_slack_ns=0.30465 hold_slack_ns=0.095893 timed_endpoints=44598
             exceptions=16 excepted_endpoints=4280 max_delays_ns=7.407
    SIGNOFF PASS ikebana_rpe_revb1_135: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every figure equals run r21's. The rows of A, B and B1 in
``runs/signoff.csv`` are those of run r18 and were not written again.

Own checks
----------

The own checks of ``make signoff`` ran after the sign-off run on the same
layout::

    signoff: clock-report PASS
    check_floorplan: PASS
    signoff: check-floorplan-final PASS
    SCAN PASS: 8 chains flushed in 2808 cycles
    signoff: scan-sim-final PASS
    XCHECK PASS: 651 samples, no unknown control output after reset
    signoff: xcheck PASS
    antenna margin: PASS, no violation at 0.9 of the limits in ikebana_rpe.def
    signoff: antenna-margin-route PASS
    antenna: no marker in 28 rules
    signoff: antenna-margin PASS
    decap    38728 cells     454068 um2, 68.4% of the free row space
    leakage 43.0 uW in 161050 instances of the power report
    signoff: fill-report PASS
    compare_layouts: PASS, equal: die, 432 rows, 14 track grids, 13 macros, 203 pins, 21 blockages, 9 vias, 42366 grid shapes
    signoff: revb1-135-compare-layouts-final PASS

The clock report covers three corners in both modes. The whole target took
86 minutes, of which the strict antenna deck took about 30 after the sign-off
run.

CI
--

``.ci/run`` with an empty HOME in a clean clone of commit 8a8fd87 passed in
12 min 27 s (``ci: 29 passed, 0 failed``), beside the own checks of this run.
A first clone, of commit b2ed0e0, failed frozen-check: its lanes ran A's
shared stages at two thread counts, which the stage keys hold, so two lanes
synthesized A under each other and one removed the netlist that the other
read. Commit 8a8fd87 runs the flow at one count in every lane.

Notes of the run
----------------

* The rtl check passed with the note that 80 of 33,275 compare points
  (``u_scorer.column_queue`` bits) rest on 20,000 random cycles and not on a
  full proof. The equiv check, which proves the routed netlist against the
  synthesized one, gave no such note.
* The mutant check kept B1's two survivors (23, an inverted SRAM write clock,
  and 96, the status snapshot load without its reset), which only the bound
  monitors catch (``tb/plan.rst``, section Surviving mutants).
* The lock check is not applicable in a record run. It passed in CI and in
  run r21 on the same files.
