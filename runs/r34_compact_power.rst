r34 The derivative's power and density, and B's antenna margin
===============================================================

Run r33 left the compact derivative failing its power goal (46.3 mW against
43.75 mW) with a band bin over its density ceiling (98.9% against 95%), and
revision B's repair round with one gate over 90% of the antenna limit. This
run gave the derivative an RTL patch of its own and merged tie cells, gave
B's repair round metal bridges for the antenna margin, and ran ``signoff
run --record`` on the two new layouts. A, B1, the grade and B2 keep their
r32 and r33 layouts. Layouts used the pinned thread count of 8; sign-off
runs took 4 jobs each, three side by side.

The derivative's power
----------------------

The power table by instance of r33's record run (``power/instances.tsv``)
put these registers first among the flops. Each drew 5.6 to 5.8 uW a flop,
which is the clock pin of a flop clocked in every cycle; a flop behind one
of the design's clock gates draws 0.3 to 0.6 uW::

    u_pixel_in.skid_set[]          260 flops  1.508 mW
    u_proposal_out.prefetch[]      256 flops  1.427 mW
    u_column_tracker.out_fifo[]    192 flops  1.052 mW
    u_pixel_in.skid[]              136 flops  0.766 mW
    u_pixel_in.config_fifo[]        90 flops  0.521 mW
    u_pixel_in.in_set[]             65 flops  0.377 mW

The skid buffer's sets and the input register's copy are the frame set
registers (325 flops, 1.89 mW), which also account for about half of the
grade's rise from 43.7 mW to 47.2 mW; the rest of that rise was not
analysed. ``eco/compact_power.patch`` gives each entry of the skid buffer,
the frame configuration queue and the prefetch queue a clock gate of its
own and drops the input register's copy of the set (``doc/compact.rst``,
section Power). B2's bench passed 16 of 16 on the patched RTL (``make
bench-compact``, 197 s), the frame set test passed on it, and eqcheck proved
the placed netlist equal to it (``make compact-equivalence``).

``signoff run --only power`` on the patched RTL's first layout, with r33's
settings, read 41.407 mW.

The derivative's density
------------------------

That layout's final density map still had a band bin over the ceiling::

    density_map: band  712551 um2, mean 77.1%, fullest bin 95.6% at (1160, 1040) um, bin ceiling 95% OVER

The nine next bins of the band and the corner were 90% to 95.6%, spread
over the association, the tile store and the register side, so no single
unit was the cause. Global placement logged 8,972 ``sg13g2_tiehi`` and
2,410 ``sg13g2_tielo`` cells, one for each tied input, most of them on the
reset pins of flops without a reset (82,600 um2). Three layouts were made
from the same netlist:

===============================  =============================================
change                           result
===============================  =============================================
``place_routability`` 1          the same slack and density: fullest bin 95.6%
a 60% cap over the band's        repaired global routes overflow on one gcell
southern 320 um                  edge; dropped
``tie_separation`` 0             ties merged by repair: 4,539 cells,
                                 32,900 um2; cell area 1,019,196 um2 in place
                                 of 1,076,585; band 73.6% mean, fullest bin
                                 93.7% at (1200, 160) um; northeast 70.9%,
                                 92.0%; kept
===============================  =============================================

Each of the 3,257 tied SRAM inputs still has a tie cell of its own, at most
30.0 um from its pin (30.5 um before), so the route stage's rule that skips
diodes on those inputs holds. ``signoff run --only
slack,electrical,antenna,routing,placement,power`` on the kept layout (final
DEF 0a4ae0ed) passed: setup +0.542 ns, hold +0.085 ns, 41.135 mW. The
floorplan check and its refusals passed on its placement, and ``make
views-compact`` passed.

B's antenna margin
------------------

r33 had tried the route stage's margin repair in the round and dropped it
because it added no diode and changed the final DEF (67c430d1); the record
gives no antenna check on that DEF. The round now runs ``repair_antennas
-jumper_only`` at the route margin and the router again when
``eco_antenna_bridges`` is set (B only). It puts metal bridges on the
routed nets and adds no cell. B's final DEF is that same 67c430d1, and the
router's antenna check at 90% of the limits passes::

    antenna margin: PASS, no violation at 0.9 of the limits in ikebana_rpe.def

B1, the grade and B2 rebuild to their r33 DEFs (687caffc, 43b22975,
d3f556eb) with the changed round, since the setting is B's alone.
``make views-b`` passed on the new layout.

Record runs
-----------

The derivative's record run gave SIGNOFF PASS, 29 checks (power 41.135 mW
against the goal of 43.75 mW), and every own check passed: clock report,
floorplan check (955 of the 1,008 tied spare inputs left by a via alone),
scan flush, four-state check, both antenna margin checks, fill report and
the final density map::

    density_map: band        712551 um2, mean  73.6%, fullest bin  93.7% at (1200, 160) um, mean ceiling 80% ok, bin ceiling 95% ok
    density_map: northeast   358689 um2, mean  70.9%, fullest bin  92.0% at (1320, 1160) um, mean ceiling 80% ok, bin ceiling 95% ok

Its fast hold path is now inside the skid buffer (``skid_set[56]`` to
``skid_set[183]``/SCD, a scan shift path, +0.085 ns). Mutant 23 survives
B2's bench here as in B2 (29 of 30, control 20 of 20). The signoff/pending
row of its power goal was removed before the run, since nothing fails under
it.

B's record run gave SIGNOFF PASS, 29 checks, with the same figures as r33
to the recorded precision (setup +0.630 ns, hold +0.087 ns, 40.2 mW, drop
0.293%, wire 3,253,183 um). Its own checks pass but the floorplan check,
which fails on utilization alone (53.0% against 52%, as before); the
strict deck at 90% of the limits reads ``antenna: no marker in 28 rules``.

Release runs
------------

Clean clones with empty build folders ran ``make signoff-NAME
SIGNOFF_FLAGS=--release`` for each configuration, at most four side by
side: A, B1, the grade and B2 from commit 40ad5ce, and B and the derivative
from commit 2822ddf, once B's layout had changed (a release run of B from
the first clone was stopped). Every layout rebuilt to its final DEF (A
10d4b030, B 67c430d1, B1 687caffc, the grade 43b22975, B2 d3f556eb, the
derivative 0a4ae0ed)::

    SIGNOFF PASS ikebana_rpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb_eco1: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb1_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb1_135_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ikebana_rpe_revb2_135_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record checks passed, so every figure equals its record run's. The lock
check is not applicable outside the project's workspace, as in every
release run. The own checks gave the record runs' results: A and the
derivative pass all, and B, B1, the grade and B2 all but the floorplan
check's utilization.

Figures
-------

=============  ========  ============  ========  ===========  =======  ======
configuration  DEF       verdict       setup ns  hold ns      mW       drop
=============  ========  ============  ========  ===========  =======  ======
B (r33)        04b23819  SIGNOFF PASS  +0.630    +0.087       40.2     0.293%
B              67c430d1  SIGNOFF PASS  +0.630    +0.087       40.2     0.293%
compact (r33)  ff94d948  SIGNOFF FAIL  +0.546    +0.079       46.3     0.193%
compact        0a4ae0ed  SIGNOFF PASS  +0.542    +0.085       41.1     0.204%
=============  ========  ============  ========  ===========  =======  ======

Hold is at the fast corner. DRC and router markers are 0 in all.

Not run or not checked
----------------------

A review of the patch after the record run found no functional fault and
two findings, the derivative's departure from B2 in the capture cycle and
four lint warnings (``doc/design_review.rst``, rows 72 and 73); neither led
to a new layout. Gate-level simulation of the new clock gates was not run.
The rest of the grade's power rise since the frame set,
beyond the frame set registers themselves, was not analysed. No single ``make
signoff`` invocation built and signed off all six.
