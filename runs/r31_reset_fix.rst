r31 Register reset fix of A, B, B1 and the grade
================================================

The tree's ``rpe_config_cdc`` took B2's register reset fix (commit 28bce8c),
and the released layouts of A, B, B1 and the 135 MHz grade took it as a
metal-only change (``doc/reset_fix.rst``). The base layouts, built from the
released copy, rebuilt to their release checksums (000141fc, 45ef6fc7,
26cad5eb, 0f37a4cb), and B2 and the compact derivative to theirs (23e89dce,
2e9d1cfb). The synthesis of A, B and the grade from the released copy gave
netlists identical to those of the tree before the fix, and the compact
derivative's and B2's synthesis of the fixed RTL without the define gave
their old netlists byte for byte.

First attempt
-------------

``make signoff-a``, ``signoff-b``, ``signoff-eco1`` and ``signoff-revb1-135``
with ``SIGNOFF_FLAGS=--record`` ran side by side at 4 jobs each on the
layouts of commit 767a2ff. After 43 minutes the machine's 47 GB were full
and the kernel killed the sign-off runs of B and B1. A's run failed one
check::

    FAIL  electrical   13 of 19 items passed, 2477 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer3011/X 9 (at most 8)

The AND's reset input had gone onto the net that clears the sender's state
flops, as in B2, but in A that net's buffer already drove 8 loads. B's and
B1's net was at 8 loads too, and so was the buffer input above it. The
change script now walks up the buffers of the reset tree until a net with
fewer than 8 loads (A: ``net14376``, one buffer up; B and B1: ``net3326``,
two up), and the order check accepts such a net (commit ad8309e). The
grade's net had 6 loads, so its layout (5a54f8fa) did not change, and its
sign-off run went on. ``make signoff`` now runs two sign-off runs at a time.

Record runs
-----------

A and B ran side by side on the layouts of commit ad8309e, then B1 beside
the end of the grade's run:

============  =========  ========  ======  ==========  ===========  ======  ======  =====  ========
config        final DEF  GDS       setup   hold fast   hold slow    power   drop    nets   synth
                                   (ns)    (ns)        (ns)         (mW)    (%)     moved  cells
============  =========  ========  ======  ==========  ===========  ======  ======  =====  ========
A             e16dfedd   b43a0902  +1.615  +0.050      +0.197       35.39   0.220   19     35,285
B             312fb52f   d33b540d  +0.905  +0.085      +0.284       37.70   0.222   11     37,769
B1            b49bce4b   5a791beb  +0.802  +0.085      +0.283       37.71   0.222   11     37,692
grade         5a54f8fa   9ac2e1ed  +0.305  +0.096      +0.275       43.75   0.211   6      37,668
============  =========  ========  ======  ==========  ===========  ======  ======  =====  ========

Each gave SIGNOFF PASS with 30 checks passed, for example::

    PASS  frozen       9 of 9 items passed, 670 s
    PASS  equiv        6 of 6 items passed, 244 s
    SIGNOFF PASS ikebana_rpe: 30 passed; not applicable: rebuilt, levels, faults, record

The goals read 0 cells added, removed, moved and resized, and the nets
rerouted above (at most 30). Setup, hold, power and drop equal those of the
release runs r27 of the base layouts. Coverage is 99.5% of lines and 97.4%
(A) or 97.7% of branches, and the mutant check caught 96.7% of drawn and 95%
of control mutants in each, with survivors 23 and 96 as before. The
synthesized cell counts are those of the fixed RTL, which sign-off proves
equal to the layout. The four record runs rewrote their rows of
``runs/signoff.csv``.

Own checks
----------

Every own check passed on each fixed layout: clock-report,
check-floorplan-final with the used spares, scan-sim-final on the base's
chains, xcheck, antenna-margin-route, antenna-margin, fill-report, the
layout comparison with the base and with A's fixed layout, the mask
comparison with the base and, for B1, with B's base. The order at the held
set's clock gate, gate margins in ns::

    config   own extraction (slow / fast)   sign-off parasitics (slow / fast)
    A        +0.637 / +0.265                +0.650 / +0.260
    B        +0.933 / +0.394                +0.960 / +0.383
    B1       +0.911 / +0.385                +0.937 / +0.375
    grade    +0.503 / +0.205                +0.512 / +0.201

The masks that differ from the base are Metal1 to Metal5 and Via1 to Via4 in
A, B and B1, and Metal1 to Metal4 and Via1 to Via3 in the grade::

    compare_gds_layers: PASS, the changed layers are Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3 as expected

Tests
-----

``make config-reset-sweep`` passes on the tree at 7.407 and 8.695 ns, and
fails on the released copy at 6 and 13 of 30 offsets. ``make
config-reset-top`` passes on A, B and B1 (56 resets at 8.695 ns, set A 9
times, set B 47) and on the grade (48 at 7.407 ns), and on the released RTL
fails at 17 of 56 and 10 of 48 offsets, with the core on the reset values.
``make fix-a-reset-order-fails`` refuses A's layout with a 1 Mohm wire into
the AND's reset input (margins -1.555 ns slow, -1.924 ns fast at the gate).

CI
--

``.ci/run`` with HOME pointing at no folder, on a clean clone of commit
289ac3e beside B1's run, passed 44 of 45 steps. ``bench-b2-fails`` failed,
because B1's RTL in the tree now passes the register reset sweep and only
VERSION failed. It now runs B2's bench on B1's RTL as released (commit
a3bf72f). On a clean clone of a3bf72f, beside B1's run, CI passed 45 of 45
steps in 23 min 29 s::

    ci: config-reset-top-fails passed in 10 s on CPUs 10,11
    ci: bench-b2-fails passed in 240 s on CPUs 10,11
    ci: fix-a-reset-order-fails passed in 110 s on CPUs 12,13
    ci: 45 steps in 23 min 29 s
    ci: 45 passed, 0 failed

Not checked
-----------

* Capture in scan mode was neither simulated nor timed, and no capture
  patterns were generated.
* No release run (``--release``) was made of the fixed layouts.
