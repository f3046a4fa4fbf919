r28 Compact derivative: trial placements and global routes
==========================================================

The trials judged the compact derivative's arrangement (``doc/compact.rst``)
before the layout went on. Each ran the flow to the repaired global routes
(``make compact-trial``), and several were routed and extracted in scratch
folders to see what the global routes hid. All use B2's netlist at
7.407 ns (35,872 cells at synthesis, the sign-off command's count) in the
2,041.92 x 1,542.24 um outline. The accepted trial is the last row, on
commit 4141f07.

Trials
------

Overflow counts gcell edges over the adjusted capacity on the first global
route and after the repair on it. Setup is the flow's own timing on the
global routes (slow corner, func, OCV and uncertainty in), and, where the
trial was routed, on the flow's extraction of the routed layout.

==  ===========================================  ===========  ==============  ==============
    change against the row above                 overflow     setup, global   setup, routed
                                                                route (ns)      (ns)
==  ===========================================  ===========  ==============  ==============
1   A's stacks, density 0.70, no east gap        35, not run  not reported    not routed
2   partial blockages over the channels          20,252       not reported    not routed
3   placement for routability instead            35           not reported    not routed
4   density 0.66, no partial blockage            21           not reported    not routed
5   east gap 10 um                               7            not reported    not routed
6   east gap 20 um                               1 / 519      -0.379          -0.244
7   density 0.70                                 2 / 576      -1.345          not routed
8   density 0.68                                 0 / 595      +0.282          -0.162
9   T2 in the east stack, 378 rows x 2,170.08    47 / 1,018   -0.937          not routed
10  row 8, a tie cell per constant input         1 / 11       +0.317          -0.010
11  east gap 30 um, 0.2 ns margin on the routes  0 / 0        +0.526          +0.682
12  spare tie hook, east gap 40 um, south pins   0 / 0        +0.531          +0.605
    inside the band
13  no antenna diode on tie-driven SRAM inputs   0 / 0        +0.394          +0.429
==  ===========================================  ===========  ==============  ==============

Every routed trial left no router marker. Trial 9 is the second
arrangement (a lower, wider die with T2 moved to the top of the east
stack); the others are the first, with A's stacks.

Causes and fixes
----------------

* Channel RB (trials 1 to 3). At a density of 0.70 the channels filled to
  77% before repair, and the routes along channel RB overflowed where the
  TopMetal1 straps at x = 663 to 779 um drop their via stacks onto every
  rail of the channel. Partial blockages emptied the channels to 30% and
  overloaded the band to 85%, and placement for routability changed
  nothing.
* East strip (trials 4 to 6). The region merge fills the northeast corner,
  and its read data and write records reach the east ends of channels G01
  and G23 down the 20 um strip between the east stack's halo and the die
  edge, which has room for 21 tracks across a gcell column. A gap between
  the stack and the core edge cured it; at 30 um one run of two still
  overflowed by one track there, at 40 um neither did.
* Spreading (trials 6 and 7). At 0.66 the placer spread every cell evenly,
  which pushed a column-state read register into channel RB, 450 um from
  its macro (setup -0.244 ns on the column-state read after routing). At
  0.70 the repair's buffers overflowed the channels and die edges.
* Tie trees (trials 8 to 10). Synthesis drives 7,880 constant inputs from
  one tie cell, and each repair step built a tree of 3,257 cells behind it
  again, the last time on the global routes, where it overflowed 595 gcell
  edges and the routed setup fell 0.44 ns below the global-route figure. A
  tie cell of its own for each constant input before placement
  (``tie_separation``) removed the tree, at the cost of 11,122 tie cells
  (80,700 um2).
* Correlation (trial 11). A setup margin of 0.2 ns on the global routes
  covers the 0.17 ns by which the flow's extraction read the grade's worst
  path optimistic.
* Displaced diodes (trial 12). The route stage put a diode beside each tied
  SRAM input too (3,257 of 4,402), after placement. The legalizer moved some
  of them into the next channel, and the column-state write address
  B_ADDR[8] of both banks then broke the macros' slew limit (0.70 ns against
  0.60 ns) on the routed layout. With a tie cell beside each of those pins,
  they need no diode (``diode_skip_ties``), and trial 13 has 1,145 diodes
  and no slew, capacitance or fanout miss in ``limits.rpt``.
* Arrangement 2 (trial 9). The wider band helped the tile store read
  (+1.18 ns), but the northeast corner shrank to 208 um, the region merge
  spread along the east column, and its running record failed by 0.94 ns,
  with 1,018 edges over after repair.

Accepted trial
--------------

The first and the repaired global routes of trial 13 have no overflow::

    Layer         Resource        Demand        Usage (%)
    Metal1           46081          7830           16.99%
    Metal2          243277         82719           34.00%
    Metal3          310908         97362           31.32%
    Metal4          371870         96480           25.94%
    Metal5          888944         90363           10.17%

The grade used 13%, 33%, 29%, 23% and 11% of the same layers (r21). Slack
by class on the repaired global routes (func, slow corner; the grade's
sign-off figures of r21 beside them):

===================  ==========  ========  ================================================
class                trial 13    grade     worst path in the trial
===================  ==========  ========  ================================================
table read enable    above 2.0   +0.305    none below 2.0 ns
tile read into vote  +1.710      +0.419    reserved bank rd_data[16] to s3_vote[3]
SRAM reads           +0.694      +0.681    column-state bank 1, A_DOUT[23] to rd_data[23]
prop_tready          +0.754      +0.544    prop_tready to slice_data[21]
association loop     +0.702      +0.685    scan_en to slot_data[22] (scan enable pin)
running record       +0.526      +0.747    s4_up_running to running_record[30]
queue to estimate    +0.764      +0.682    queue_score[1] to estimate5[12]
===================  ==========  ========  ================================================

The worst setup on the global routes is +0.394 ns at the slow corner (a
reset pin of the scorer, reached from scan_mode), within 5% of the period. The merge's stage-3 registers (60 cells) stand in
the northeast corner above G0 (median at 1,684, 1,164 um), not at the mouth
of channel G01 that the plan named, and the table's read enable has more
than 2 ns of slack, so no region was added for them.

The SRAM clock pins lead the mean register arrival by 0.879 to 0.929 ns at
the slow corner and 0.395 to 0.419 ns at the fast corner, inside the window
of 0.73 to 1.8 and 0.29 to 1.8 ns. Fast hold on the global routes is
+0.089 ns, +0.078 ns on the flow's extraction of the routed layout.

Density by region (``make compact-density``, bins of 40 um):

===================  ========  ===========  ================================
region               trial 12  trial 13     ceiling (mean, fullest bin)
===================  ========  ===========  ================================
band, mean           75.1%     74.2%        80%
band, fullest bin    97.3%     92.2%        95%
northeast, mean      75.1%     74.7%        80%
northeast, fullest   94.6%     94.1%        95%
channels, mean       89.6%     76.5%        not gated
===================  ========  ===========  ================================

Trial 12 missed the bin ceiling at the mouth of channel F (x = 1,240 to
1,280 um, y = 160 to 200 um), and its channels held 89.6%, of which the
displaced diodes were a part. Trial 13 meets every ceiling. Its cells fill
74.9% of the placeable core, against the plan's estimate of 75%, although
the tie cells add 80,700 um2, because it has 3,257 diodes fewer and fewer
repair buffers.

.. image:: ../doc/images/compact_trial_units.png
   :width: 412

The map gives the unit with the most cell area in each 20 um bin
(``scripts/density_map.py --unit-png``): the column state and the pixel
front end at the northwest, the association in the band's north half, the
scorer and the tile store in its south half, the region merge in the
northeast corner and along channels G01 and G23, and the proposal FIFO's
logic in channel F and the east column's south end.

.. image:: ../doc/images/compact_trial_density.png
   :width: 408

Cell density in 40 um bins from green (empty) through yellow (50%) to red
(full), on trial 13's placement. The pictures are drawn by ``make
compact-trial-pictures``.

.. image:: ../doc/images/compact_trial_layout.png
   :width: 408

What was not checked
--------------------

The trial reads the flow's own timing, not sign-off's, which the record run
r29 gives for trial 13's layout. The routed figures of trials 6, 8, 10, 11
and 13 come from scratch runs of the route stage with its overflow stop
turned off (trial 13's again from ``make compact-gds``). Trials 1 to 11 ran
in scratch folders that were deleted afterwards.
