r35 Static drop of each rail on the final layouts
=================================================

The run records r32 to r34 give the static drop of each configuration's
final layout on its worse rail only, and the integration notes need the drop
of each rail and the share left to the SoC's grid. This run rebuilt the final
layouts of A, B, B1, the grade and B2 from commit 4fee27a in an empty build
folder (the flow's make targets, pinned thread count of 8) and ran ``signoff
run CONFIG -j 4 --only power,ir`` on each, with its own ``--out``. The
derivative's figures of each rail were already in the integration notes
(record run r34) and it was not run. No file of the design, the constraints
or the flow changed, and no check but power and ir was run, so every verdict
is SIGNOFF PARTIAL.

Every layout rebuilt to the final DEF of its record run, and power and the
worse rail's drop equal the record runs' figures in ``runs/signoff.csv`` and
the README to the recorded precision.

=============  ========  =======  =================  =================  ========
configuration  DEF       record   VDD drop           VSS drop           power
                         run                                            (mW)
=============  ========  =======  =================  =================  ========
A              10d4b030  r32      0.200% (2.40 mV)   0.218% (2.61 mV)   37.934
B              67c430d1  r34      0.172% (2.07 mV)   0.293% (3.51 mV)   40.237
B1             687caffc  r33      0.181% (2.17 mV)   0.207% (2.49 mV)   39.473
grade          43b22975  r33      0.192% (2.31 mV)   0.318% (3.81 mV)   47.209
B2             d3f556eb  r33      0.192% (2.31 mV)   0.318% (3.81 mV)   47.209
=============  ========  =======  =================  =================  ========

The drop is static, with the supply held ideal at the 31 VDD and 30 VSS
TopMetal1 pin shapes, at the power of the workload run at the typical
corner. Leakage from the same power runs: A 44.6 uW, B 42.0 uW, B1 43.2 uW,
the grade and B2 42.4 uW.

The share left to the SoC is 3% less the drop on the same rail, from the
supply of 1.20 V. Over the five configurations in A's footprint the
smallest shares are 2.800% on VDD (A) and 2.682% on VSS (the grade and B2).
``doc/integration.rst`` gives the figures in its sections IR drop and power,
Speed grade at 135 MHz and Revision B2 at 135 MHz.

The first power run of B2 failed before it started, because the patched
tree that B2's configuration names for its bench (``build/b2/tree``) had not
been made; ``make b2-synth`` made it, and the second run passed both checks.
