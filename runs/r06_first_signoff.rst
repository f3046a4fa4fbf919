r06 First full sign-off of revision A
=====================================

Commit 29f21bb was cloned into an empty folder and built to GDS with the
flow's make targets (about a minute: the stages from synthesis to the GDS
merge). ``signoff run signoff/ikebana_rpe.toml --record`` ran on it, then the
project's own checks of ``make signoff``: the clock report, the floorplan and
scan check of the routed layout, the scan shift simulation of the routed
netlist and the four-state check. The layout is the one of run r05: the
routed DEF of the clean build has the same checksum as the working build's.

An earlier full run on the working build (commit 38eea79) failed two
checks for entries that the configuration lacked: ``structure`` on the
reserved output bit prop_tdata[63] and the unread bits reg_wdata[31:12], and
``crossings`` on 143 crossings with no ``[[crossing]]`` entry. Both are now
listed with their reasons, and the structure and crossings checks passed
with them. That run also failed ``record``, because runs/signoff.csv did not
exist yet.

Report
------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 22 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 261 s
    PASS  electrical   19 of 19 items passed, 262 s
    PASS  corners      12 of 12 items passed, 263 s
    PASS  slack        39 of 39 items passed, 286 s
    PASS  bench        16 of 16 items passed, 342 s
    PASS  crossings    8 of 8 items passed, 354 s
    PASS  clocks       16 of 16 items passed, 406 s
    PASS  constrained  19 of 19 items passed, 406 s
    PASS  macros       15 of 15 items passed, 406 s
    PASS  exceptions   3 of 3 items passed, 407 s
    PASS  sdc          23 of 23 items passed, 407 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  routing      6 of 6 items passed, 437 s
    PASS  power        4 of 4 items passed, 460 s
    PASS  rtl          6 of 6 items passed, 467 s
    PASS  ir           2 of 2 items passed, 545 s
    PASS  lvs          12 of 12 items passed, 632 s
    PASS  gatesim      24 of 24 items passed, 736 s
    PASS  mutants      2 of 2 items passed, 742 s
    PASS  drc          3 of 3 items passed, 1575 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ikebana_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

==================================  ===================================
figure                              value
==================================  ===================================
setup slack, func, slow             +1.117 ns
setup slack, shift, slow            +4.905 ns
hold slack, func, fast              +0.096 ns
hold slack, func, slow              +0.312 ns
clock skew / latency (clk_core)     0.266 / 1.786 ns
port skew                           0.085 ns
clock slew (typical)                55 ps
static IR drop                      0.198 % (2.38 mV)
power, workload, typical            35.5 mW
die area                            3,842,409 um2
cells at synthesis                  35,163
placed cells (no fill)              53,821
wire length                         2,940,509 um
DRC markers, router markers         0, 0
line and branch coverage            99.5 %, 97.2 %
mutants caught (all, control)       93.3 %, 90.0 %
==================================  ===================================

The static drop is fed over the block's TopMetal1 supply pins, where the SoC
joins them. The SoC's own drop above them is not in this figure.
