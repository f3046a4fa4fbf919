r15 Record runs of release 1.1
==============================

Commit aaf396b was cloned into an empty folder with an empty build folder
and built to GDS by ``make signoff SIGNOFF_FLAGS=--record``. The final DEFs
of both revisions have the checksums of the trial layouts of run r14 (A
000141fc, B 45ef6fc7).

That first call stopped after 53 minutes without a verdict. Its record runs
were wrapped in ``flock runs/signoff.csv`` so that they would take turns,
and the sign-off command, which locks the same file itself while it writes
the record, waited on the wrapper's lock (``/proc/locks`` showed the
command's own ``FLOCK`` request queued behind the one it had inherited).
Both runs were stopped, the wrapper was taken out of ``flow/signoff.mk``,
and on the same build ``signoff run --record`` of both configurations ran
side by side, with 7 jobs each, followed by the project's own checks of
``make signoff`` on the same layouts. The commits after aaf396b change no
input of a flow stage.

Both record runs gave SIGNOFF PASS with 29 checks, and each wrote its 15
figures to ``runs/signoff.csv`` (about 43 minutes for A and 54 for B, side
by side with the project's own checks). The own checks of ``make signoff``
passed on both layouts:

=========================================  ================================  ================================
check                                      revision A                        revision B
=========================================  ================================  ================================
clock report, 3 corners, 2 modes           clk_core spread 0.179 ns (slow)   clk_core spread 0.186 ns (slow)
floorplan, scan and spare check (routed)   PASS                              PASS
scan shift simulation (routed netlist)     8 chains in 2,644 cycles          8 chains in 2,808 cycles
four-state check                           651 samples, PASS                 651 samples, PASS
router's antenna check at 90%              no violation                      no violation
strict deck at 90% of the limits           no marker in 28 rules             no marker in 28 rules
decap, fill and spare report               44,384 decaps, 32.2 uW            38,779 decaps, 27.6 uW
B's final layout against A's               .                                 PASS, 42,366 grid shapes equal
=========================================  ================================  ================================

The figures are those of the trial of run r14, whose layouts these are, and
its record explains what moved against release 1.0.

Revision A, ``signoff run signoff/ikebana_rpe.toml -j 7 --record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    3 of 3 items passed, 136 s
    PASS  antenna      1 of 1 items passed, 175 s
    PASS  grid         7 of 7 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 429 s
    PASS  parasitics   3 of 3 items passed, 429 s
    PASS  electrical   19 of 19 items passed, 434 s
    PASS  corners      12 of 12 items passed, 438 s
    PASS  slack        39 of 39 items passed, 440 s
    PASS  crossings    8 of 8 items passed, 443 s
    PASS  constrained  19 of 19 items passed, 882 s
    PASS  clocks       16 of 16 items passed, 883 s
    PASS  exceptions   3 of 3 items passed, 883 s
    PASS  sdc          23 of 23 items passed, 883 s
    PASS  power        4 of 4 items passed, 1269 s
    PASS  coverage     3 of 3 items passed, 1274 s
    PASS  bench        16 of 16 items passed, 1282 s
    PASS  routing      6 of 6 items passed, 1458 s
    PASS  lvs          12 of 12 items passed, 1560 s
    PASS  ir           2 of 2 items passed, 1810 s
    PASS  macros       15 of 15 items passed, 2136 s
    PASS  rtl          6 of 6 items passed, 2157 s
    PASS  gatesim      24 of 24 items passed, 2175 s
    PASS  mutants      2 of 2 items passed, 2402 s
    PASS  drc          3 of 3 items passed, 2574 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ikebana_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B, ``signoff run signoff/ikebana_rpe_revb.toml -j 7 --record``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  grid         7 of 7 items passed, 391 s
    PASS  parasitics   3 of 3 items passed, 415 s
    PASS  electrical   19 of 19 items passed, 417 s
    PASS  corners      12 of 12 items passed, 422 s
    PASS  slack        39 of 39 items passed, 425 s
    PASS  lvs          12 of 12 items passed, 1058 s
    PASS  crossings    8 of 8 items passed, 1058 s
    PASS  routing      6 of 6 items passed, 1363 s
    PASS  power        4 of 4 items passed, 1444 s
    PASS  clocks       16 of 16 items passed, 1465 s
    PASS  constrained  19 of 19 items passed, 1465 s
    PASS  exceptions   3 of 3 items passed, 1465 s
    PASS  sdc          23 of 23 items passed, 1465 s
    PASS  bench        16 of 16 items passed, 1476 s
    PASS  coverage     3 of 3 items passed, 1487 s
    PASS  ir           2 of 2 items passed, 1702 s
    PASS  macros       15 of 15 items passed, 1730 s
    PASS  rtl          6 of 6 items passed, 1918 s
    PASS  gatesim      24 of 24 items passed, 2080 s
    PASS  mutants      2 of 2 items passed, 2300 s
    PASS  drc          3 of 3 items passed, 3265 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ikebana_rpe_revb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
