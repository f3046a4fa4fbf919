r20 B1's release layout timed at 7.407 ns
=========================================

Before the speed grade was laid out, this run timed revision B1's release 1.2 layout
(final DEF checksum 26cad5eb, runs r19) with clk_core at 7.407 ns, to see
which classes of path the faster clock breaks in a layout made for 8.695 ns.
The run was ``signoff run --only slack`` on a configuration that takes B1's
final DEF and netlist and the speed grade's limits and constraints (a
scratch copy of ``signoff/ikebana_rpe_revb1_135.toml``, not committed). The
sign-off command extracted the layout afresh::

    FAIL  slack        38 of 39 items passed, 196 s
          fail setup/func/slow_1p08V_125C: -0.48621 ns (at least 0), u_assoc.queue_score[0]$_DFF_PP0_/Q
               to u_scorer.bin_pair[1]$_DFFE_PP_/D; 16 of 20336 endpoints miss, by 3.975 ns in all
    figures: period_ns=7.407 setup_slack_ns=-0.48621 hold_slack_ns=0.085367

Hold is B1's (+0.085 ns fast, +0.283 ns slow) and shift keeps +4.47 ns.

By class
--------

``scripts/signoff_classes.py`` sorted the setup table of func at the slow
corner into the classes of ``flow/settings_revb1_135.tcl``. The first column
is the same table of B1's release run r19 at 8.695 ns:

===================  ============  =====================  ==========================================
class                r19, 8.695    r20, 7.407             worst path at 7.407
===================  ============  =====================  ==========================================
pair path            +0.802        -0.486 (4 failing)     queue_score[0] to bin_pair[1]
association loop     +0.904        -0.384 (10 failing)    previous_slot[2] to g_queue[1].g_slot[4]
                                                          .slot_data[16]
SRAM inputs          +1.029        -0.259 (1 failing)     table_bank2 rd_data[17] to proposal FIFO
                                                          bank_low B_DIN[30]
other                +0.992        -0.296 (1 failing)     column tracker stage_wait[23] to
                                                          write_word[1]
queue to estimate    +1.520        +0.232                 queue_score[0] to estimate5[12]
prop_tready          +1.686        +0.398                 prop_tready to slice_data[57]
running record       +1.798        +0.510                 tile_score[0] to running_record[34]
SRAM reads           +1.967        +0.679                 column-state bank 0, A_DOUT[31]
===================  ============  =====================  ==========================================

Every class moves by exactly 1.288 ns, the change of the period.

Worst paths
-----------

The pair path (slow corner, 5% derates) runs from the queue score through
four rebuffers in series, the subtractor and B1's seven spare gates, two of
which drive long nets (44 fF on ``spare_g21_nor2_1``, 0.47 ns)::

     2.421 ^ u_assoc.queue_score[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
     3.485 v rebuffer19837/X (sg13g2_buf_1)        fanout 8, 36 fF
     4.614 ^ _50624_/Y (sg13g2_nor2b_1)            35 fF, slew 0.489
     5.457 v _50681_/X (sg13g2_xor2_1)             36 fF
     6.350 ^ spare_g21_nor2_1/Y (sg13g2_nor2_1)    44 fF, slew 0.578
     6.757 v spare_g11_inv_1/Y (sg13g2_inv_1)

The slot writes of the association queue start at ``previous_slot`` and end
at the slot registers west of the core band. Their worst path is B's, with an
X1 NOR2 that drives five slot registers across channel RB (140 fF, a slew of
1.78 ns and 1.43 ns of delay)::

     2.525 ^ u_assoc.previous_slot[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     5.124 ^ rebuffer19691/X (sg13g2_buf_1)        three X1 rebuffers in series
     6.525 v _39791_/Y (sg13g2_a21oi_1)
     7.958 ^ _43528_/Y (sg13g2_nor2_1)             fanout 5, 140 fF, slew 1.779
     9.055 ^ u_assoc.g_queue[1].g_slot[4].slot_data[16]$_DFF_P_/D

B1's change moved neither path.

Conclusion
----------

B1's layout cannot serve at 135 MHz: four classes miss by up to 0.49 ns, and
the worst two are made of B's drive in channel RB and of the spare gates that
B1's change used. Both are causes of the layout, not of the RTL, so the speed
grade is synthesized and laid out again for 7.407 ns (run r21) before any RTL
change is considered.
