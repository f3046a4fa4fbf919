r21 Speed grade: the first layout
=================================

B1's patched RTL was synthesized with clk_core at 7.407 ns and laid out by
the flow as it stands on A's floorplan, with B's routing reserves and no setting of
its own for timing (``flow/settings_revb1_135.tcl``, commit 55e3836). The
whole flow took under six minutes on the working build: synthesis 10 s,
placement 20 s, clock tree 33 s, routing 32 s, final stage 5 s and GDS 14 s.
A rebuild in another folder from the same inputs gave the same final DEF
(checksum 0f37a4cb).

Synthesis gives 37,714 cells (the sign-off command's count), 35 more than B
at 8.695 ns (37,679). The placed design fills 66.7% of the core with the
macros, as B does.

By class through the flow
-------------------------

The flow's own timing (estimated wires, then global routes, then its own
extraction; func, slow corner, scan ports left free, so reset paths from
scan_mode appear in the association loop and other rows):

===================  ==============  ==========  ===========  ==========
class                placement       tree        routing      final
                     (ideal clocks)
===================  ==============  ==========  ===========  ==========
pair path            +0.907          +0.810      +0.959       +1.051
queue to estimate    +0.657          +0.616      +0.698       +0.713
association loop     +0.587          +0.340      +0.542       +0.542
running record       +0.838          +0.731      +0.697       +0.823
SRAM reads           -0.084 (64)     +0.717      +0.732       +0.660
SRAM inputs          +0.646          +0.437      +0.472       +0.477
prop_tready          +0.913          +0.787      +0.767       +0.703
===================  ==============  ==========  ===========  ==========

Only the column-state reads fail, at placement, where the SRAM clock has no
lead yet. The tree stage gave the SRAM pins a lead of 0.963 to 0.970 ns at
the slow corner and 0.382 to 0.398 ns at the fast corner with no delay buffer
in front of the register tree, and on the final layout the leads are 0.909
to 0.928 ns and 0.373 to 0.384 ns, inside the window of 0.73 to 1.8 ns.

Global routing had no overflow after seven extra rounds (first routes 8,456
tracks over, then 267, 15, 11, 3, 2, 1 and 0). Usage is 32.7% on Metal2,
29.4% on Metal3, 22.6% on Metal4 and 10.5% on Metal5, and the tightest
gcell lies at (1641.6, 518.4) um, at 90% of what detailed routing can fill,
at the mouth of the east stack's channels. The router left no marker.

Sign-off
--------

``signoff run signoff/ikebana_rpe_revb1_135.toml -j 6`` on this layout (57
minutes) passed every check but the record, which had no row yet::

    PASS  slack        39 of 39 items passed, 1153 s
    PASS  clocks       16 of 16 items passed, 2587 s
    PASS  drc          3 of 3 items passed, 3413 s
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ikebana_rpe_revb1_135: run once with --record, and commit it
    figures: ... power_mw=43.748 period_ns=7.407 setup_slack_ns=0.30465 hold_slack_ns=0.095893 ...
    SIGNOFF FAIL ikebana_rpe_revb1_135 (not signed off): 29 passed; failed: record

The sign-off timing, sorted into the classes (func, slow corner), against
B1's layout at the same clock (run r20):

===================  =====================  ==============  ==============================================
class                B1 layout, r20         speed grade     worst path in the speed grade
===================  =====================  ==============  ==============================================
pair path            -0.486 (4 failing)     +1.000          queue_score[0] to bin_pair[1]
association loop     -0.384 (10 failing)    +0.685          read_bank_delay[1] to window_start[2][1]
SRAM inputs          -0.259 (1 failing)     +0.305          s3_valid to region table bank 0 A_MEN
other                -0.296 (1 failing)     +0.419          tile store read to s3_vote[1]
queue to estimate    +0.232                 +0.682          queue_score[0] to estimate3[13]
prop_tready          +0.398                 +0.544          prop_tready to slice_data[57]
running record       +0.510                 +0.747          s4_up_running to running_record[30]
SRAM reads           +0.679                 +0.681          column-state bank 0, A_DOUT[2] to rd_data[2]
===================  =====================  ==============  ==============================================

Every other timing figure:

=========================================  ===========================
figure                                     speed grade
=========================================  ===========================
setup, func, slow / typ / fast             +0.305 / +1.640 / +2.120 ns
setup, shift, slow                         +3.962 ns
hold, func, slow / typ / fast              +0.275 / +0.172 / +0.096 ns
recovery, func, slow                       +3.465 ns
worst crossing under the 7.407 ns bound    more than 2.3 ns of slack
clk_core skew, mean arrival (slow)         0.189 ns, 1.777 ns
port skew                                  0.064 ns
=========================================  ===========================

The worst path is the read enable of region-table banks 0 and 1. It runs
from ``u_region_merge.s3_valid`` through 29 cells of the merge's stage-3
select, of which 15 are buffers and inverter pairs of the repair, and ends on
a buf_4 that drives eight macro pins (61 fF). The SRAM clock reaches the pin
0.96 ns before the register tree's mean, which the input pays::

     2.111 v u_region_merge.s3_valid$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     3.466 ^ _29784_/Y (sg13g2_inv_4)              fanout 6, 58 fF
     4.863 v rebuffer21971/X (sg13g2_buf_2)        after ten repair cells in series
     5.921 v _30185_/Y (sg13g2_nand4_1)
     6.656 ^ rebuffer19691/Y (sg13g2_inv_2)        64 fF
     6.963 ^ u_region_merge.u_table_bank0.u_sram/A_MEN  (buf_4 in front, 61 fF, slew 0.121)
     8.120 ^ u_region_merge.u_table_bank0.u_sram/A_CLK  (SRAM tree, 0.96 ns early)
     7.441   data required time (setup of A_MEN 0.419 ns)

It meets by 0.305 ns at sign-off and by 0.477 ns in the flow's own
extraction, so the flow reads this path 0.17 ns optimistic.

Power and drop at 135 MHz
-------------------------

The workload run at the typical corner draws 43.7 mW (B1 at 115 MHz, r19:
37.7 mW), of which 11.8 mW are the clock trees, 6.9 mW the macros and 43 uW
leakage. The static drop is 2.53 mV (0.211%) on VDD and 2.47 mV (0.206%) on
VSS, fed at the TopMetal1 supply pins.

Own checks
----------

Run by hand on the same layout with the grade's settings: clock report,
floorplan, scan and spare check (``check_floorplan: PASS``), scan shift
simulation (``SCAN PASS: 8 chains flushed in 2808 cycles``), four-state check
(``XCHECK PASS: 651 samples``), the router's antenna check at 90%, the
strict antenna deck at 90% (``antenna: no marker in 28 rules``), the fill
report (38,728 decap cells, 68.4% of the free row space, 27.9 uW) and the
comparison with A's final layout (``compare_layouts: PASS, equal: die, 432
rows, 14 track grids, 13 macros, 203 pins, 21 blockages, 9 vias, 42366 grid
shapes``). ``make views-b1-135`` wrote the grade's views and passed its
checks (abstract, netlists, four models against the block's timing).

Result
------

The first layout meets every limit of the speed grade. No class needed a
fix, so no RTL change, no flow setting and no ECO stage was made for timing,
and the three attempts that a miss would have called for were not needed.
The record run follows as r22. The weakest margins, which a later change of
the grade should watch, are the region table's read enable (+0.305 ns) and
fast hold (+0.096 ns).

``scripts/signoff_classes.py`` was seen to refuse a timing table with an
unreadable slack line and one without setup lines (exit 2).
