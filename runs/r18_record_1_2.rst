r18 Release 1.2 record
======================

``make signoff SIGNOFF_FLAGS=--record`` ran on the working build at commit
216ab2f, with the three revisions side by side at 5 sign-off jobs each. The
commits up to 965d20d change documents and B1's own-check prerequisites only. It took 84 minutes.
A's and B's layouts were the r16 ones (final DEF checksums 000141fc and
45ef6fc7); B1's final DEF has checksum 26cad5eb. All three gave SIGNOFF PASS::

    SIGNOFF PASS ikebana_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ikebana_rpe_revb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ikebana_rpe_revb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The record wrote B1's 15 figures into ``runs/signoff.csv`` and left A's and
B's unchanged. B1's check lines (excerpt)::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        9 of 9 items passed

Before and after
----------------

=================================  ======================  ======================
figure                             B, release 1.1 (r16)    B1 (r18)
=================================  ======================  ======================
setup, func slow                   +0.905 ns               +0.802 ns
worst setup path                   association loop        pair path to
                                   (slot_data[16])         u_scorer.bin_pair[1]
association loop path              +0.905 ns               +0.904 ns
setup, shift slow                  +5.759 ns               +5.758 ns
hold, fast                         +0.0855 ns              +0.0854 ns
hold, slow                         +0.284 ns               +0.283 ns
clk_core skew                      0.207 ns                0.207 ns
IR drop                            0.222%                  0.222%
power, workload                    37.70 mW                37.71 mW
coverage, lines and branches       99.5% / 97.7%           99.5% / 97.7%
mutants                            96.7% / 95%             96.7% / 95%
cells added, removed, moved,       .                       0, 0, 0, 0
resized
nets rerouted                      .                       114 (goal at most 120)
spare gates used                   .                       46 in g00, g01, g11,
                                                           g15, g16, g17, g21
longest new net                    .                       eco1_lt3, 335 um,
                                                           router ratio 86.6 of
                                                           200
strict deck at 90%                 no marker               no marker
layers changed                     .                       Metal1 to Metal5,
                                                           Via1 to Via4
=================================  ======================  ======================

Spare gates by group: g00 3, g01 3, g11 9, g15 7, g16 9, g17 5, g21 10.

B's worst path of release 1.1, the X1 NOR2 that drives 140 fF into channel RB
on the association loop, is not touched by the change: the router did not
move it, and its slack went from +0.905 to +0.904 ns. It stays listed as a
known limitation, since a metal-only change cannot resize it. B1's worst path
is now the pair path at +0.802 ns, whose last three gates are spares in g15.

Own checks
----------

A and B passed every own check of the run (clock report, floorplan and spare
check, scan shift simulation, four-state check, router antenna check and
strict deck at 90%, fill report, and for B the comparison with A). B1 passed
the four-state check, the router antenna check at 90%, the strict deck at 90%
(``antenna: no marker in 28 rules``), the comparison of its pins and macros
with A's and the layer comparison with B (exactly the nine expected layers).
Its clock report, floorplan check, scan shift simulation and fill report
failed before they ran: their prerequisite ``finish`` made the flow's own
stages in B1's folder, because make passes no ``-o`` option to its sub-makes,
and the flow's route stage then stopped on a global route overflow and
removed B1's route checkpoint. The sign-off runs had ended before, on B1's
final files, which that stage never reached. Commit 965d20d gives the sign-off
run and the own checks their prerequisites through variables that B1's target
clears. B1's folder was cleaned of the stray stages, ``make eco1-gds``
rebuilt the route checkpoint (the final stage found its inputs unchanged, so
the DEF is the one signed off), and the four checks were run by hand with the
settings of ``signoff-eco1``::

    signoff: clock-report PASS
    signoff: check-floorplan-final PASS
    signoff: scan-sim-final PASS
    signoff: fill-report PASS

``spare cells used by the change: 46``, ``SCAN PASS: 8 chains flushed in 2808
cycles`` and ``decap 38779 cells 450100 um2, 67.4% of the free row space`` are
B's figures apart from the spares. This record is therefore not one
``make signoff`` invocation for B1's own checks; the release run r19 is.
