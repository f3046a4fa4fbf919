r29 Compact derivative: record sign-off
=======================================

The layout of trial 13 (r28), built by ``make compact-gds`` on commit 4141f07
(final DEF checksum 2e9d1cfb), was signed off by ``signoff run
signoff/ikebana_rpe_revb2_135_compact.toml -j 6 --record`` in 45 minutes,
and every own check of the grade was run on it. The record went into
``runs/signoff.csv`` (commit ec2ab1f)::

    PASS  slack        39 of 39 items passed, 1517 s
    PASS  electrical   19 of 19 items passed, 1516 s
    PASS  clocks       16 of 16 items passed, 1691 s
    PASS  ir           2 of 2 items passed, 2028 s
    PASS  mutants      2 of 2 items passed, 2616 s
    PASS  drc          3 of 3 items passed, 2703 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ikebana_rpe_revb2_135_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier sign-off run on the layout of trial 12 was stopped after seven
checks, once the flow's own report of that layout showed the slew miss on
B_ADDR[8] (r28), and its layout was replaced.

Against the speed grade
-----------------------

The grade's figures are those of its record run r22 and release run r27.

=========================================  =================  =================
figure                                     speed grade        derivative
=========================================  =================  =================
die area (um2)                             3,842,409, notch   3,149,130, plain
setup, func, slow (ns)                     +0.305             +0.482
setup, func, typical (ns)                  +1.640             +1.806
setup, func, fast (ns)                     +2.120             +2.209
setup, shift, slow (ns)                    +3.962             +4.693
hold, func, slow (ns)                      +0.275             +0.267
hold, func, typical (ns)                   +0.172             +0.162
hold, func, fast (ns)                      +0.096             +0.076
clk_core skew, slow (ns)                   0.189              0.175
clk_core mean arrival, slow (ns)           1.777              1.737
port skew (ns)                             0.064              0.044
power on the workload, typical (mW)        43.748             43.479
of it clock trees (mW)                     11.8               11.77
of it macros (mW)                          6.9                6.93
static drop                                0.211%             0.244%
wire length (m)                            3.007              2.734
cell area, sign-off (um2)                  1,037,889          1,042,150
cell density without fill                  61.0%              74.9%
decap cells                                38,728             19,914
decap area (um2)                           454,068            218,022
=========================================  =================  =================

The wires are 9.1% shorter in the smaller die, and the power is 0.27 mW
lower, under the goal of 43.75 mW. The clock trees take the same share,
since they drive the same 9,710 registers and the insertion delay is about
the same. The cells are 4,261 um2 larger than the grade's, because the tie
cells (80,700 um2) outweigh the diodes and buffers that the derivative does
without. Fast hold is 0.020 ns smaller than the grade's.

Slack by class, at sign-off (func, slow corner, ``scripts/signoff_classes.py``
on the run's table):

===================  ==============  ==============  =============================================
class                grade (r21)     derivative      worst path in the derivative
===================  ==============  ==============  =============================================
table read enable    +0.305          above 2.0       none listed
tile read into vote  +0.419          +1.196          reserved bank rd_data[17] to s3_vote[0]
prop_tready          +0.544          +0.681          prop_tready to slice_data[10]
SRAM reads           +0.681          +0.653          column-state bank 1, A_DOUT[23] to rd_data[23]
association loop     +0.685          +0.828          previous_slot[1] to slot_data[13]
running record       +0.747          +0.482          s4_up_running to running_record[39]
queue to estimate    +0.682          +0.788          queue_score[0] to estimate5[12]
SRAM inputs          +0.305          +0.584          column_queue_head to tile column bank A_ADDR[1]
===================  ==============  ==============  =============================================

The worst path is now the region merge's running record, whose logic spans
the northeast corner and the band's east side. The grade's two worst classes
gained more than 0.7 ns, since the merge's stage 3 stands next to the table
and the tile store's read registers are closer to the vote in the narrower
band. The flow's own extraction read the setup at +0.429 ns, 0.053 ns below
sign-off.

Own checks
----------

Every own check of the grade passed on this layout:

* ``check-floorplan-final``: utilization 62.7% (63.3% with the spares), 42
  groups, the nearest group at most 124 um from a point of the band and the
  northeast corner (bound 125 um), chains 7 x 1,339 to 1,340 and 334, and
  952 of the 1,008 tied spare inputs left by a via alone (56 listed).
* ``scan-sim-final``: ``SCAN PASS: 8 chains flushed in 2808 cycles``.
* ``xcheck``: 651 samples, no unknown control output after reset.
* ``antenna-margin-route``: no violation at 0.9 of the limits.
* ``antenna-margin``: the strict deck at 90% gave no marker in 28 rules.
* ``fill-report``: decaps take 62.4% of the free row space, 13.2 uW of the
  28.5 uW of leakage.
* ``clock-report``: clk_core 9,376 sinks, insertion 1.612 / 1.684 / 1.774 ns
  at the slow corner and 0.741 / 0.783 / 0.827 ns at the fast corner; clk_reg
  0.855 / 0.866 / 0.877 ns and 0.378 / 0.383 / 0.388 ns, the same in both
  modes.
* ``compact-density-final``: band 74.2% (fullest bin 92.2%), northeast
  corner 74.7% (94.1%), channels 76.5%, under the ceilings.
* ``compact-equivalence``: the placed netlist is equivalent to B2's patched
  RTL (28 s), and the sign-off's own equivalence check passed 6 of 6.

Not checked
-----------

Capture patterns were not generated, and only scan shift is simulated. The
sign-off mutant check drew the same survivor as for B2 (mutant 23, B_CLK of
column-state bank 1 inverted), which B2's bench does not catch at the ports.
