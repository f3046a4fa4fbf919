r12 Revision A still signed off
===============================

On the same clean checkout of commit b128cde as run r11, the run was ``signoff
run signoff/ikebana_rpe.toml`` without ``--record``, so that its ``record``
check holds the figures to those of run r06 within 2%. Since r06 the flow's
scripts gained revision B's floorplan copy, its own settings file and the
new checks, the RTL gained B's logic under ``RPE_REV_B`` and lost three dead
registers, and the bench gained case regions_4 and B's checks. Revision A's
synthesized netlist equals that of the frozen RTL (``make frozen-check``),
and its final DEF has the same checksum as run r06's.

Report
------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  placement    3 of 3 items passed, 443 s
    PASS  antenna      1 of 1 items passed, 451 s
    PASS  parasitics   3 of 3 items passed, 501 s
    PASS  electrical   19 of 19 items passed, 501 s
    PASS  corners      12 of 12 items passed, 502 s
    PASS  slack        39 of 39 items passed, 502 s
    PASS  routing      6 of 6 items passed, 702 s
    PASS  crossings    8 of 8 items passed, 723 s
    PASS  grid         7 of 7 items passed, 910 s
    PASS  bench        16 of 16 items passed, 1218 s
    PASS  coverage     3 of 3 items passed, 1241 s
    PASS  power        4 of 4 items passed, 1261 s
    PASS  constrained  19 of 19 items passed, 1330 s
    PASS  clocks       16 of 16 items passed, 1330 s
    PASS  exceptions   3 of 3 items passed, 1330 s
    PASS  sdc          23 of 23 items passed, 1331 s
    PASS  ir           2 of 2 items passed, 1606 s
    PASS  lvs          12 of 12 items passed, 1682 s
    PASS  macros       15 of 15 items passed, 1865 s
    PASS  gatesim      24 of 24 items passed, 1887 s
    PASS  rtl          7 of 7 items passed, 1986 s
    PASS  mutants      2 of 2 items passed, 2079 s
    PASS  drc          3 of 3 items passed, 2175 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ikebana_rpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run r06's, except those of the bench: coverage 99.5% of
lines and 97.4% of branches (99.5% and 97.2% in r06), and mutants 96.7% and
95% (93.3% and 90% in r06), since case regions_4 now kills two of the four
survivors of r06.

The project's own checks on the same build: the floorplan and scan check
(PASS, 48.1%), the scan shift simulation of the routed netlist (SCAN PASS, 8
chains in 2,644 cycles), the four-state check (XCHECK PASS) and the clock
report (clk_core 1.639 to 1.890 ns at slow, spread 0.251 ns), and the strict
antenna deck (no marker in 28 rules; the ratios are in run r07).
