Ikebana-RPE clocking
====================

The engine has two clocks, clk_core for the pixel pipeline and clk_reg for
the register port. They are asynchronous to each other and every crossing goes
through the synchronizers and handshakes of :doc:`interface`. Each clock has
its own reset, and the block runs in two modes, func and shift. The SRAM clock
pins are fed earlier than the registers around them, and the size of that
early clock is derived below from the kit's Liberty.

Clocks and modes
----------------

=========  ==========  ==========  =================  ================
clock      func        shift       setup uncertainty  hold uncertainty
=========  ==========  ==========  =================  ================
clk_core   8.695 ns    40 ns       0.26 ns            0.05 ns
clk_reg    20 ns       40 ns       0.6 ns             0.05 ns
=========  ==========  ==========  =================  ================

The 135 MHz speed grade of B1 runs clk_core at 7.407 ns in func and keeps
every other figure of the table. The constraints take the core period from
the environment variable ``RPE_CORE_PERIOD_NS``, which only the speed grade
sets, and its budgets are derived in :doc:`speed_grade`.

=====  =======  =========  ============================================================
mode   scan_en  scan_mode  what changes
=====  =======  =========  ============================================================
func   0        0          resets through the synchronizers, gates under their enables
shift  1        1          every flop loads its scan input, every gate open, the reset
                           ports drive the flop resets directly
=====  =======  =========  ============================================================

In shift both clocks run at 40 ns (25 MHz) from their own ports. There are
eight chains of mux-D scan flops, seven on clk_core and one on clk_reg, so no
chain crosses between the clocks and no lockup latch is needed. No chain ends
on the first stage of a synchronizer. The scan ports take 10 ns in and out in
shift. The functional ports keep their budgets in shift as well (3.5 ns in and
4.3 ns out on the pixel and proposal ports, 9 ns on the register port),
because their outputs still toggle from scan flops.

Both modes are timed with 5% derates, early and late, on cells and nets, and
with propagated clocks once the tree is built. Setup is checked at the slow
corner and hold at the slow and the fast corner.

Clock gating
------------

Gating is written into the RTL through rpe_clock_gate, which wraps
sg13g2_slgcp_1 (a latch-based gate whose enable is taken while the clock is
low). Each register group that shares an enable gets its own instance next to
its registers. The gate's test enable (SCE) is scan_en, so shift opens every
gate and every chain sees every clock edge. The enable is timed against the
rising edge of the gate's clock like a data input.

* There is one level of gating. A gate never drives another gate.
* A gated clock drives flops only. The SRAM clock pins are never gated,
  because a deselected macro (MEN low) already draws little (0.3 to 1.1 pJ a
  cycle against 22 to 30 pJ an access, A_CLK internal power in the kit's
  Liberty), and because their early branch starts above the gates.
* Liberty limits the fanout to 8 on clock nets as well, so the tree's leaf
  clusters hold at most 8 sinks.

Resets
------

rst_core_n and rst_reg_n are asynchronous and active low. Each domain has an
rpe_reset_sync that asserts at once and releases on the second rising edge of
its clock, and each reset is also carried into the other domain through an
rpe_sync, which asserts and releases there in step with that clock (see
:doc:`interface`, section Resets). In scan_mode the reset ports drive the flop
resets directly. The constraints bound the path from each reset port to its
synchronizers by one core period (8.695 ns, or 7.407 ns in the speed grade)
and give it no hold check,
and the synchronized resets are timed for recovery and removal like data.

The minimum pulse of 100 ns in :doc:`interface` is set by the slower clock,
because the pulse must reach the other domain through a two-flop synchronizer
and clear the far end of every crossing while that copy is asserted. In
cycles of clk_reg:

===========================================================  ======
step                                                         cycles
===========================================================  ======
pulse sampled low at a clean edge (one edge may be lost to   2
metastability)
copy through the two stages of rpe_sync, crossing blocked    2
far end of each handshake and toggle cleared under the copy  1
total                                                        5
===========================================================  ======

Five cycles of clk_reg are 100 ns. The same steps on clk_core take five core
cycles (43.5 ns), so a pulse of 100 ns (about 12 core periods) covers both
directions. In the 135 MHz speed grade the five core cycles take 37 ns, and
100 ns are 13.5 periods of 7.407 ns, so the SoC must hold each reset for 14
cycles of clk_core. The release needs no length of its own, because each domain
leaves reset on its own second edge and events that cross take two stages
more than the reset copy.

Early clock on the SRAM clock pins
----------------------------------

An SRAM read starts at the macro's clock edge and its data are caught by the
wrapper's read register one cycle later, with no logic between. The macro's
clock-to-output is most of the period, and its address and data inputs need
about 1 ns of hold at the slow corner. Feeding the macro clock early adds that
lead to the read path and takes it off the input hold. We size it from the
kit's Liberty with ``scripts/sram_timing.py``, which reads the slow
(1.08 V, 125 C) and fast (1.32 V, -55 C for the macros, -40 C for the cells)
views and prints every figure below. It exits with 1 when a file, cell, pin,
arc or table is missing.

The figures are taken at these points, chosen to be near what the layout will
show:

* Clock slew 0.15 ns at the slow and 0.10 ns at the fast corner, at the macro
  and at the flops.
* Macro input slew 0.20 ns for setup and a sharp 0.08 ns (slow) or 0.05 ns
  (fast) for hold, which makes the hold constraint largest.
* Read data load 0.006 pF (the register's D pin and a short wire in the
  channel). Flop Q load 0.005 pF, a flop right at the macro pin, which is the
  worst hold case.
* The registers on both sides are sg13g2_sdfrbpq_1, as after scan insertion.
* Constraints are the larger of the rise and fall tables over every arc and
  condition. The macro input figures are the worst over ADDR, DIN, BM, WEN,
  REN and MEN of port A (port B has the same tables).

Liberty figures
~~~~~~~~~~~~~~~

=====================================  =========  =========  ==========================================
figure                                 slow (ns)  fast (ns)  Liberty table
=====================================  =========  =========  ==========================================
256x32 clock-to-output, max            5.322      1.937      A_DOUT, rising_edge on A_CLK, cell_rise
256x32 clock-to-output, min            5.208      1.901      A_DOUT, rising_edge on A_CLK, cell_fall
512x32 clock-to-output, max            6.616      2.416      A_DOUT, rising_edge on A_CLK, cell_rise
512x32 clock-to-output, min            6.503      2.381      A_DOUT, rising_edge on A_CLK, cell_fall
512x64 clock-to-output, max            6.477      2.379      A_DOUT, rising_edge on A_CLK, cell_rise
512x64 clock-to-output, min            6.364      2.344      A_DOUT, rising_edge on A_CLK, cell_fall
read data slew (all three)             0.072      0.028      A_DOUT, rise_transition
256x32 input setup, worst (MEN)        0.493      0.287      A_MEN, setup_rising, fall_constraint
256x32 input hold, worst               1.014      0.380      A_DIN (slow), A_ADDR (fast), hold_rising,
                                                             rise_constraint
512x32 input setup, worst (MEN)        0.493      0.287      A_MEN, setup_rising, fall_constraint
512x32 input hold, worst               1.013      0.380      A_DIN (slow), A_ADDR (fast), hold_rising,
                                                             rise_constraint
512x64 input setup, worst (MEN)        0.493      0.287      A_MEN, setup_rising, fall_constraint
512x64 input hold, worst (DIN)         1.026      0.392      A_DIN, hold_rising, rise_constraint
flop clock-to-Q, max                   0.370      0.161      sg13g2_sdfrbpq_1 Q, rising_edge, cell_fall
flop clock-to-Q, min                   0.360      0.157      sg13g2_sdfrbpq_1 Q, rising_edge, cell_rise
flop setup (read data slew)            0.315      0.123      sg13g2_sdfrbpq_1 D, setup_rising
flop hold (read data slew)             -0.211     -0.083     sg13g2_sdfrbpq_1 D, hold_rising,
                                                             fall_constraint
clock buffer, 0.045 pF                 0.238      0.110      sg13g2_buf_4 X from A, cell_rise
=====================================  =========  =========  ==========================================

The macro views are RM_IHPSG13_2P_256x32_c2_bm_bist,
RM_IHPSG13_2P_512x32_c2_bm_bist and RM_IHPSG13_1P_512x64_c2_bm_bist with the
suffixes slow_1p08V_125C and fast_1p32V_m55C, and the cell views are
sg13g2_stdcell_slow_1p08V_125C and sg13g2_stdcell_fast_1p32V_m40C.

Budgets at zero skew
~~~~~~~~~~~~~~~~~~~~

With ``T = 8.695`` ns, setup uncertainty 0.26 ns and hold uncertainty
0.05 ns:

* read slack = ``T - 0.26 - 1.05 x clock-to-output (max, slow) - flop setup``
* input hold need = ``macro hold + 0.05 - 0.95 x flop clock-to-Q (min)``,
  at each corner, for a flop that drives the macro pin directly
* input budget = ``T - 0.26 - 1.05 x flop clock-to-Q (max, slow) - macro
  setup``, the time left for logic and wire in front of a macro input
* read data hold = ``0.95 x clock-to-output (min) - flop hold - 0.05``

======  ==========  =================  =================  ============  ===============  ===============
macro   read slack  hold need at slow  hold need at fast  input budget  read data hold,  read data hold,
                                                                        slow             fast
======  ==========  =================  =================  ============  ===============  ===============
256x32  2.532       0.722              0.281              7.553         5.109            1.839
512x32  1.173       0.721              0.281              7.553         6.338            2.295
512x64  1.319       0.734              0.293              7.553         6.206            2.260
======  ==========  =================  =================  ============  ===============  ===============

All figures are in ns. The read path closes without skew but leaves the
column-state banks only 1.17 ns for the wire, the clock-path derate and the
tree's own skew. The 856 driven macro inputs (tied pins have no check) would
each need about 0.72 ns of hold delay at the slow corner.

The early clock
~~~~~~~~~~~~~~~

The early clock is made of buffer delay, so it shrinks at the fast corner with
the buffers (sg13g2_buf_4 is 0.464 times as fast there). We therefore take the
early clock ``s`` at the slow corner as the larger of the slow hold need and
the fast hold need divided by 0.464, rounded up to 0.05 ns:
``max(0.734, 0.293 / 0.464 = 0.631)``, so ``s = 0.75`` ns at the slow corner
and 0.35 ns at the fast corner. That is about three buffer stages.

======  ==========  =========  =========  ============  ===============  ===============
macro   read slack  hold left  hold left  input budget  read data hold,  read data hold,
                    at slow    at fast                  slow             fast
======  ==========  =========  =========  ============  ===============  ===============
256x32  3.282       -0.028     -0.067     6.803         4.359            1.491
512x32  1.923       -0.029     -0.067     6.803         5.588            1.947
512x64  2.069       -0.016     -0.055     6.803         5.456            1.912
======  ==========  =========  =========  ============  ===============  ===============

A negative hold left means that no hold buffer is needed on a direct
flop-to-pin path. The early clock costs the input side 0.75 ns, which still
leaves 6.8 ns for the address and data logic. The read data hold bounds the
early clock from above at 1.84 ns at the fast corner (the 256x32 figure at
zero skew). The window that the layout must meet at every SRAM clock pin is
therefore:

* at least 0.73 ns ahead of the mean register arrival at the slow corner and
  at least 0.29 ns at the fast corner, and
* at most 1.8 ns ahead at the fast corner.

Implementation
~~~~~~~~~~~~~~

The tree builder ignores latencies set on pins, and the SDC carries no
latency or exception for the macros. The 24 SRAM clock pins (A_CLK and B_CLK
of the eleven two-port macros, A_CLK of the two run buffers) are detached
from clk_core before clock tree synthesis, so that the register tree is
balanced on the registers alone.

No net of the register tree near the macros arrives early enough to be
tapped. A buffered clock wire costs about 0.4 ns a millimetre at the slow
corner, and the column-state pair lies about 2.5 mm from the clk_core port,
so a branch taken from the tree near a macro arrives too late, and one taken
high in the tree loads the register tree with long wires. The SRAM clock pins
therefore get a tree of their own. A buffer beside the clk_core port drives
it, and the tree builder balances it over all 24 pins. If the pins then lead
the mean register arrival by less than 0.85 ns at the slow corner (the aim
plus 0.1 ns for routing) or by less than 0.33 ns at the fast corner, buffers
are put in front of the register tree's root until they do. The SRAM tree is
kept out of timing repair, and the delay is checked again after repair.

The flow reports the arrival at each SRAM clock pin at both corners against
the window above after the tree, after global routing and on the extracted
layout. In shift the early clock stays in place and costs nothing at 40 ns.

Regenerating the figures
~~~~~~~~~~~~~~~~~~~~~~~~

::

    $PYTHON_EXE scripts/sram_timing.py
    $PYTHON_EXE scripts/sram_timing.py --sram-lib /nonexistent/lib   # exits with 1

The options ``--sram-lib`` and ``--cell-lib`` default to the kit's folders
under ``$PDK_ROOT``. The last lines give ``EARLY_CLOCK_SLOW_NS`` and
``EARLY_CLOCK_FAST_NS``.
