r16 Release 1.1
===============

Commit 9d5fc1e was cloned into an empty folder with an empty build folder,
and the README's commands were run: ``make signoff SIGNOFF_FLAGS=--release``,
then ``make views``. The final DEFs of both revisions have the checksums of
the layouts of runs r14 and r15 (A 000141fc, B 45ef6fc7). ``make ci``
through ``.ci/run`` with an empty HOME passed in clean clones of aaf396b
and of 4631893 (22 passed, 0 failed each, about 20 minutes beside the
sign-off runs).

Revision A, ``signoff run signoff/ikebana_rpe.toml -j 7 --release``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 69 s
    PASS  placement    3 of 3 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  grid         7 of 7 items passed, 434 s
    PASS  crossings    8 of 8 items passed, 862 s
    PASS  drc          3 of 3 items passed, 1312 s
    PASS  routing      6 of 6 items passed, 1354 s
    PASS  coverage     3 of 3 items passed, 1361 s
    PASS  bench        16 of 16 items passed, 1367 s
    PASS  macros       15 of 15 items passed, 1383 s
    PASS  parasitics   3 of 3 items passed, 1402 s
    PASS  electrical   19 of 19 items passed, 1402 s
    PASS  slack        39 of 39 items passed, 1404 s
    PASS  corners      12 of 12 items passed, 1404 s
    PASS  lvs          12 of 12 items passed, 1462 s
    PASS  rtl          6 of 6 items passed, 1485 s
    PASS  power        4 of 4 items passed, 1486 s
    PASS  exceptions   3 of 3 items passed, 1560 s
    PASS  clocks       16 of 16 items passed, 1564 s
    PASS  constrained  19 of 19 items passed, 1564 s
    PASS  sdc          23 of 23 items passed, 1564 s
    PASS  ir           2 of 2 items passed, 1731 s
    PASS  gatesim      24 of 24 items passed, 1764 s
    PASS  mutants      2 of 2 items passed, 1854 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ikebana_rpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B, ``signoff run signoff/ikebana_rpe_revb.toml -j 7 --release``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  antenna      1 of 1 items passed, 143 s
    PASS  crossings    8 of 8 items passed, 458 s
    PASS  placement    3 of 3 items passed, 510 s
    PASS  equiv        6 of 6 items passed, 514 s
    PASS  parasitics   3 of 3 items passed, 541 s
    PASS  electrical   19 of 19 items passed, 541 s
    PASS  corners      12 of 12 items passed, 542 s
    PASS  slack        39 of 39 items passed, 542 s
    PASS  bench        16 of 16 items passed, 762 s
    PASS  drc          3 of 3 items passed, 1154 s
    PASS  lvs          12 of 12 items passed, 1288 s
    PASS  routing      6 of 6 items passed, 1296 s
    PASS  macros       15 of 15 items passed, 1313 s
    PASS  clocks       16 of 16 items passed, 1399 s
    PASS  exceptions   3 of 3 items passed, 1399 s
    PASS  constrained  19 of 19 items passed, 1399 s
    PASS  sdc          23 of 23 items passed, 1399 s
    PASS  rtl          6 of 6 items passed, 1402 s
    PASS  power        4 of 4 items passed, 1421 s
    PASS  coverage     3 of 3 items passed, 1455 s
    PASS  ir           2 of 2 items passed, 1620 s
    PASS  gatesim      24 of 24 items passed, 1758 s
    PASS  mutants      2 of 2 items passed, 1845 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ikebana_rpe_revb: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff SIGNOFF_FLAGS=--release`` built both layouts and ran both
revisions side by side: ``signoff: both revisions in 58 min, passed`` (3,522
s on 15 cores, with 7 sign-off jobs for each revision). Both release runs
give SIGNOFF PASS with 30 checks, ``record`` among them, so every figure lies
within the bounds of the record of run r15. The own checks:

=========================================  ================================  ================================
check                                      revision A                        revision B
=========================================  ================================  ================================
clock report                               clk_core spread 0.179 ns (slow)   clk_core spread 0.186 ns (slow)
floorplan, scan and spare check (routed)   PASS, spares 0.93% of the         PASS, spares 0.87% of the
                                           placed cells                      placed cells
scan shift simulation (routed netlist)     8 chains in 2,644 cycles          8 chains in 2,808 cycles
four-state check                           651 samples, PASS                 651 samples, PASS
router's antenna check at 90%              no violation                      no violation
strict deck at 90% of the limits           no marker in 28 rules             no marker in 28 rules
decap, fill and spare report               44,384 decaps, 71.8%, 32.2 uW     38,779 decaps, 67.4%, 27.6 uW
B's final layout against A's               .                                 PASS, 42,366 grid shapes equal
=========================================  ================================  ================================

The summary that ``make signoff`` prints at its end lists the floorplan,
scan, antenna margin and layout comparison lines but not the strict deck,
the four-state check or the fill report, which stand in
``build/signoff/signoff_a.log`` and ``signoff_b.log``.

``make views`` took 167 s. Every view check passed for both revisions, and
the damaged-copy test saw all 6 refusals:

* abstracts: 203 pins and 262 shapes as in the DEF, and A's and B's pins
  equal (262 shapes in common);
* netlists: A 50,013 instances (160,490 with the physical-only cells), B
  52,930 (162,031), both SDCs read back, with +1.515 ns (A) and +0.855 ns
  (B) of setup slack on the views' extraction;
* models: 28 func and 12 shift port paths a corner within 0.005 ns of the
  block's timing, at both corners;
* spare maps: 700 spare cells in 50 groups in each, none different between
  A and B.

On the same build the spare map of each revision's spare stage checkpoint
was compared with that of its final DEF (``scripts/spare_map.py
--compare``): all 700 spare cells of A and of B keep their master, place
and orientation from the spare stage to the final layout, and A's keep
every tie connection, so no repair, resizing or clock tree step changed a
spare.
