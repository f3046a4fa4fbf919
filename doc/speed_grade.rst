Ikebana-RPE 135 MHz speed grade
================================

The speed grade ``ikebana_rpe_revb1_135`` is revision B1's function with
clk_core at 7.407 ns (135 MHz), for an SoC with a faster sensor. Four pixels a
cycle are 540 Mpixel/s, and a 4,096-pixel row still takes 1,024 cycles. The
grade is synthesized from B1's RTL (the patched copy of the tree, without any
RTL change of its own) and laid out again in full layers. Its outline, pins,
macro placement, blockages and power grid are revision A's, so the SoC's
abstract of the block does not change. Standard cells, clock trees and the
flow's settings are its own. Releases 1.0 to 1.2 of A, B and B1 are not
touched.

Clocks and resets
-----------------

==========================================  ===============  ===============
figure                                      B1               speed grade
==========================================  ===============  ===============
clk_core in func                            8.695 ns         7.407 ns
clk_reg in func                             20 ns            20 ns
both clocks in shift                        40 ns            40 ns
setup uncertainty, core and register port   0.26, 0.6 ns     0.26, 0.6 ns
hold uncertainty                            0.05 ns          0.05 ns
port budgets                                see below        the same in ns
crossing and reset-port bound               8.695 ns         7.407 ns
minimum reset pulse                         100 ns           100 ns
the same in cycles of clk_core              12               14
==========================================  ===============  ===============

The constraints take the core period from ``RPE_CORE_PERIOD_NS``, which the
grade's make include passes to every stage from its design file
(``designs/ikebana_rpe_revb1_135.json``) and its sign-off configuration sets
for both modes. A, B and B1 leave it unset and get 8.695 ns, and they rebuild
to their release 1.2 layouts with these constraints.

The reset minimum stays 100 ns because it is set by clk_reg, whose five
cycles it covers (:doc:`clocking`, section Resets). At 7.407 ns it is 13.5
core periods, so the SoC must hold each reset for 14 cycles of clk_core, not
the 12 of the 115 MHz revisions.

Budgets at 7.407 ns
-------------------

All figures are at the slow corner (1.08 V, 125 C) with the 5% derates,
unless a fast figure is named.

Register to register
~~~~~~~~~~~~~~~~~~~~

A path between two clk_core registers has ``7.407 - 0.26 = 7.147`` ns. The
flop's derated clock-to-output (0.389 ns, sg13g2_sdfrbpq_1) and setup (about
0.3 ns) leave about 6.46 ns for logic and wire, against 7.75 ns at 8.695 ns.
Every path loses the 1.288 ns by which the period shrinks. In B1's release
layout the worst path met by 0.802 ns, so B1's own layout misses by about
0.49 ns at the new clock, and the grade must gain that and its margin from
synthesis and placement for the shorter period.

SRAM reads and the early SRAM clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read is caught one cycle after the macro's clock edge with no logic in
between (:doc:`clocking`, section Early clock on the SRAM clock pins). We
computed the budgets with ``scripts/sram_timing.py --period 7.407``:

======  =============  =============  =============  ==============  ===============
macro   read slack,    read slack,    read slack,    input budget,   read data hold,
        zero lead      0.75 ns lead   0.96 ns lead   0.96 ns lead    fast, 0.45 ns
                                                                     lead
======  =============  =============  =============  ==============  ===============
256x32  1.244          1.994          2.204          5.305           1.393
512x32  -0.115         0.635          0.845          5.305           1.849
512x64  0.031          0.781          0.991          5.305           1.814
======  =============  =============  =============  ==============  ===============

The leads are those at the slow corner. The early clock is buffer delay, so
at the fast corner it shrinks by the buffers' ratio (0.464) to 0.45 ns for a
0.96 ns lead, which the last column uses. At the fast corner the reads are
not in question: the 512x32 read has
``7.147 - 1.05 x 2.416 - 0.123 = 4.49`` ns at zero lead.

The column-state read (512x32) misses by 0.115 ns at zero lead. At 8.695 ns
the early clock was sized for the macro input hold alone. At 7.407 ns the
same lead also carries the column-state read, so the lower edge of the window
is now set by both needs, and the hold need (0.73 ns at the slow corner) is
still the larger. We keep the window of :doc:`clocking` (at least 0.73 ns
ahead of the mean register arrival at the slow corner and 0.29 ns at the
fast corner, at most 1.8 ns at the fast corner) and the flow's aim of
0.75 ns plus 0.1 ns for routing. The tree stage reached 0.96 ns at the slow
corner and 0.38 ns at the fast corner without delay buffers, which gives the
column-state read 0.85 ns before wire, derate and skew.

The lead costs every macro input the same amount. With 0.96 ns the input
budget is 5.3 ns, which the region table's read enable uses most of (see
the results below).

Association loop, running record and pair path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These paths must stay one cycle each (:doc:`spec`, sections Units and
pipeline and Run records), so they can only be made faster, never cut. Their
figures in B1's release layout at 8.695 ns, and the same layout timed at
7.407 ns by the sign-off command (run r20), are:

===========================  ===================  ============================
class                        B1 layout at 8.695   B1 layout at 7.407 (r20)
                             (r19)
===========================  ===================  ============================
pair path (queue score to    +0.802               -0.486, 4 endpoints
bin_pair)
association loop (window,    +0.904 (the X1 NOR2  -0.384, 10 endpoints
current run, slots)          into channel RB)
running record               +1.798               +0.510
queue score to estimate      +1.520               +0.232
prop_tready                  +1.686               +0.398
SRAM reads                   +1.967               +0.679
SRAM inputs                  +1.029               -0.259, 1 endpoint
column-state write word      +0.992               -0.296, 1 endpoint
===========================  ===================  ============================

Every figure moves by exactly the 1.288 ns, since the layout keeps its
delays. Both columns come from the sign-off command's timing tables, sorted
into the classes by ``scripts/signoff_classes.py``.

Ports
~~~~~

Port budgets count from the mean register arrival of the port's clock, and
the external delays stay in ns:

* An input on the pixel or proposal port (3.5 ns outside) has
  ``7.147 - 3.5 = 3.65`` ns for the pin, the input buffer, the logic and the
  register's setup, against 4.94 ns at 8.695 ns. prop_tready, which fans out
  to the output slice's 64 enables at the far end of channel F, had +1.117 ns
  in A at release 1.0 and +1.924 ns at release 1.1, so it stands between
  -0.17 and +0.64 ns at the new clock unless its buffer chain is shortened.
* An output (4.3 ns outside) has ``7.147 - 4.3 = 2.85`` ns from the mean
  register arrival for the flop and the wire to the pin, against 4.14 ns.
* The register port is on clk_reg and does not change.
* The scan ports in shift are timed at 40 ns and do not change.

Crossings and reset ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Each crossing between the clocks keeps a bound of one core period,
``set_max_delay 7.407 -ignore_clock_latency``, with no hold check. The paths
under it are a flop and a wire to the first stage of a synchronizer, or to a
register that a handshake holds stable, and met with more than 2.3 ns left in
r20. The reset ports are bounded by 7.407 ns to their synchronizers in func,
and in shift to every flop's reset pin, since scan_mode sends the ports to
the flop resets directly.

First layout
------------

We lay out B1's RTL, synthesized at 7.407 ns, with the flow as it stands,
with B's settings, on A's floorplan (run r21). The flow reports each class at every
stage (``classes.rpt`` in each stage folder). At placement, with ideal
clocks, only the column-state reads fail (-0.084 ns at 64 endpoints), as the
budget above predicts for zero lead. Synthesis for the shorter period
restructured the other classes: at placement the pair path has +0.91 ns, the
queue score to estimate path +0.66 ns, the association loop +0.59 ns, the
running record +0.84 ns and prop_tready +0.91 ns.

The sign-off command's timing of the routed layout (func, slow corner):

===================  =====================  =====================  ==================================
class                B1 layout at 7.407,    speed grade, r21       worst path in the speed grade
                     r20
===================  =====================  =====================  ==================================
pair path            -0.486 (4 failing)     +1.000                 queue_score[0] to bin_pair[1]
queue to estimate    +0.232                 +0.682                 queue_score[0] to estimate3[13]
association loop     -0.384 (10 failing)    +0.685                 read_bank_delay[1] to window_start
running record       +0.510                 +0.747                 s4_up_running to running_record[30]
SRAM reads           +0.679                 +0.681                 column-state bank 0, A_DOUT[2]
SRAM inputs          -0.259 (1 failing)     +0.305                 s3_valid to region table A_MEN
prop_tready          +0.398                 +0.544                 prop_tready to slice_data[57]
other                -0.296 (1 failing)     +0.419                 tile store read to s3_vote[1]
===================  =====================  =====================  ==================================

Each class has its cause and what was done about it:

* Pair path. In B1 the comparison ends in seven spare gates of two groups,
  placed for B's layout, two of which drive long nets. Synthesized from the RTL, the bound is
  ordinary logic beside the queue, and the path is no longer critical.
* Association loop. In B the queue's slot registers west of the band were
  driven by an X1 NOR2 across channel RB. Synthesis for the shorter period
  and the repairs size and buffer that fan-out, and the loop's worst path is
  now the window start select.
* SRAM reads. The early clock from the tree stage (0.96 ns) carries the
  column-state read. No change to the window was needed.
* SRAM inputs. The region table's read enable (``s3_valid`` through the
  merge's stage-3 control to A_MEN of banks 0 and 1) is the grade's worst
  path. Its cause is the lead, which the macro input pays, and its logic
  depth (29 cells, 15 of them the repair's buffers). It meets by 0.305 ns, and we leave it as it is.
* prop_tready. The chain of buffers from the pin to the slice remains. It
  meets by 0.544 ns.
* Correlation. After ``_29863_`` the read enable path runs through ten of the
  repair's buffers and inverters in series (``rebuffer21837`` to
  ``rebuffer21971`` and ``fanout20417``). The flow's own extraction of the
  final layout reads this path at +0.477 ns (``classes.rpt`` of the final
  stage), 0.172 ns more than sign-off's +0.305 ns. We therefore judge every
  change of the grade's layout, B2 among them, by sign-off timing alone.
* Running record, queue to estimate and the rest meet by more than 0.4 ns.

Setup therefore met at the first layout, with no RTL change and no change
to the flow for timing. The results of every other check are in the run
records r21 and r22 (``runs/``) and in the README.
