Ikebana-RPE compact derivative
==============================

The compact derivative ``ikebana_rpe_revb2_135_compact`` is revision B2's
function at 135 MHz for a cost-down reader SoC that takes the same sensor.
That SoC gives the engine a plain rectangle of at most 3,150,000 um2, 1.2 to
1.5 times as wide as tall, with no notch, because its fuse bank sits at the
SoC level. The derivative is synthesized from B2's RTL (the tree with
``eco/b1_rtl.patch`` and ``eco/b2_rtl.patch`` on a copy, VERSION 2) and a
patch of its own that gates the clocks of three queues (section *Power*),
with clk_core at 7.407 ns and laid out again in full layers, in its own outline,
macro arrangement, pins and power grid. It is judged by B2's testbench at
``+period_ns=7.407``. Revision A and the configurations built on its
floorplan (B, B1, the 1.3 speed grade and B2) are not changed.

The block keeps every interface, clock, reset and register of B2
(:doc:`interface`, :doc:`spec`, :doc:`eco_b2`). Only the clock gates of
those queues, the layout and the figures that follow from them differ.

Outline
-------

The west stack is kept as built. From the north it holds CS1, CS0, RB1,
RB0, T0, T1 and T2 with their channels and back gaps (:doc:`floorplan`,
section Macros):

===============================  ===========
item                             height (um)
===============================  ===========
north halo                       10.00
CS1, CS0 (512x32)                2 x 219.77
channel CS                       57.80
back gap CS0 to RB1              10.00
RB1, RB0 (512x64)                2 x 191.34
channel RB                       91.82
back gap RB0 to T0               10.00
T0, T1 (256x32)                  2 x 136.97
channel T01                      57.80
back gap T1 to T2                10.00
T2 (256x32)                      136.97
channel T2 (one halo)            28.90
total                            1,509.45
===============================  ===========

The floorplan stage places each macro on the row grid, rounding its lower
edge down to a row, and these losses add up to 8.8 um in the stack. The
stack therefore needs 402 rows (1,519.56 um), which puts T2's channel 1.34 um
above the south core edge. 401 rows leave the stack 2.4 um short. With the
core margins of 11.34 um the die is 1,542.24 um tall.

The limits then bound the width:

* area: ``W <= 3,150,000 / 1,542.24 = 2,042.5`` um
* aspect: ``1.2 x 1,542.24 = 1,850.7 <= W <= 2,313.4`` um

The width is whole sites (0.48 um) plus two margins of 10.08 um. We take
4,212 sites, which gives 2,041.92 x 1,542.24 um (3,149,130 um2, aspect
1.324). One more site (2,042.40 um, 3,149,871 um2) would also meet the
limit, with 129 um2 to spare.

A lower die would need one macro out of the west stack. Moving T2 to the top
of the east stack saves 175.9 um of stack height (T2, its channel and a back
gap), and a die of 378 rows (1,451.52 um) by 2,170.08 um uses the whole
area at an aspect of 1.495. The band then grows to 603 um, but T2 is
separated from T0 and T1 by the band, the northeast corner shrinks to
208 um, and the region merge has less room next to its table. This
arrangement was tried as trial 2 (see Trial below) and rejected.

Halos (10 um), back gaps (10 um) and channel widths keep their derivation
from pin counts in :doc:`floorplan` and are not thinned.

Macro arrangement
-----------------

The arrangement follows the data flow, as in revision A:

* Pixels enter on the west edge. The column state (CS) and the run buffers
  (RB) serve the front end and the association, so they stand at the top of
  the west stack, next to the pixel pins and the band's north part.
* The tile accumulators (T) sit between the scorer and the merge in the
  pipeline. They stand at the foot of the west stack, and their channels
  open into the south of the band, where the scorer writes and the merge's
  stage 3 reads.
* The region table (G) stands next to the region merge at the top of the
  east stack, and the proposal FIFO (F) at its foot, beside the proposal
  pins.

No macro is rotated. R0 has its pins on the bottom edge and MX on the top
edge, so each pair faces its channel. The east stack hangs from the north
core edge and is then lowered by whole rows onto the south edge, as in A.
Without the notch, the rows above it form the northeast corner, a region of
763 x 477 um that joins the band at its northeast end.

The east stack stands 40 um west of the east core edge (``east_gap``). The
rows of this east column are a narrow vertical channel that joins the
northeast corner to the outer ends of the channels G01, G23 and F. Without
it, the trials routed the table's read data and the merge's write records
from the corner down the 20 um strip between the halo and the die edge,
which overflowed by up to 8 tracks beside G0, and a gap of 30 um still left
that strip one track short in one of two runs (see Trial).

==========  ===============================  ======  ==========================
macro       master                           orient  lower left (um)
==========  ===============================  ======  ==========================
CS1         RM_IHPSG13_2P_512x32_c2_bm_bist  R0      19.68, 1,300.32
CS0         RM_IHPSG13_2P_512x32_c2_bm_bist  MX      19.68, 1,020.60
RB1         RM_IHPSG13_1P_512x64_c2_bm_bist  R0      19.68, 816.48
RB0         RM_IHPSG13_1P_512x64_c2_bm_bist  MX      19.68, 532.98
T0          RM_IHPSG13_2P_256x32_c2_bm_bist  R0      19.68, 385.56
T1          RM_IHPSG13_2P_256x32_c2_bm_bist  MX      19.68, 189.00
T2          RM_IHPSG13_2P_256x32_c2_bm_bist  R0      19.68, 41.58
G0          RM_IHPSG13_2P_256x32_c2_bm_bist  R0      1,278.72, 907.20
G1          RM_IHPSG13_2P_256x32_c2_bm_bist  MX      1,278.72, 710.64
G2          RM_IHPSG13_2P_256x32_c2_bm_bist  R0      1,278.72, 563.22
G3          RM_IHPSG13_2P_256x32_c2_bm_bist  MX      1,278.72, 366.66
F0          RM_IHPSG13_2P_256x32_c2_bm_bist  R0      1,278.72, 219.24
F1          RM_IHPSG13_2P_256x32_c2_bm_bist  MX      1,278.72, 22.68
==========  ===============================  ======  ==========================

The band runs between the halos of the two stacks, from x = 814.16 to
1,268.72 um (454.6 um) over the full height of the rows.

Utilization and density
-----------------------

Utilization keeps the definition of :doc:`floorplan`: the cell area of the
scan-inserted netlist over the placeable core, which is the rows less the
macros and their halos. For the derivative:

=================================================  ===================
figure                                             value
=================================================  ===================
core                                               2,021.76 x 1,519.56 um
macros, halos and back gaps                        1,665,350 um2
placeable core by the formula                      1,406,835 um2
placeable core on the rows (floorplan check)       about 1,392,000 um2
scan-inserted netlist (the grade's, r21)           873,810 um2
spare cells (42 groups)                            7,392 um2
utilization, netlist alone                         62.8%
utilization with spares                            63.3%
=================================================  ===================

The placeable core on the rows is about 15,000 um2 below the formula,
because the rows at the halo edges end on whole sites and rows, off the
halos' own edges.

In the grade, the cell area grew by 17.5% from the scan-inserted netlist to
the final layout (clock trees, repair, hold buffers and antenna diodes). The
same growth here gives a final cell density without fill of
``1.175 x 873,810 / 1,392,000 = 73.8%``, which we budget as about 75%.

The density is gated by region at the trial and on the final layout
(``scripts/density_map.py``, bins of 40 um, fill and decap left out, bins
that lie wholly on rows for the fullest bin):

==================  ===========  ===============
region              mean         fullest bin
==================  ===========  ===============
band                80%          95%
northeast corner    80%          95%
channels            not gated    not gated
==================  ===========  ===============

The channels are not gated, because their cells are the wrappers, read
registers, antenna diodes and buffers that the macro pins need, and the
router's result there is the judge.

Global placement is given a target density of 0.68, chosen on the trials
before the tie cells below were added: 0.66 spread every cell evenly, and
0.70 let channels RB and CS fill to 77% before repair, so that their routes
overflowed where the TopMetal1 straps' via stacks cross the channels. With
the tie cells in, the placer's least feasible density is 0.70, and 0.72 to
0.73 with the timing-driven padding (run r34), so it raises the target to
that figure and spreads the cells evenly after all. A's 0.56
is unchanged.

The floorplan check holds the scan-inserted netlist to a utilization of at
most 66% (``utilization_max``), 3 points above the expected 62.8%, and A
keeps its 52%. The tie cells below are made at global placement, after the
netlist that the check counts, so they are not in that figure.

Every constant input gets a tie cell at its pin before global placement
(``tie_separation`` 0), and repair then merges ties that lie close together.
Synthesis drives 7,880 constant inputs from one tie cell, and every repair
step otherwise builds a buffer tree of 3,257 cells behind it again, the last
time at the route stage, after the placement is settled. In trial 8 that
growth made the repaired global routes overflow on 595 gcell edges. The
first layouts kept one load on each tie (a separation of 0.5 um): 11,382
cells and about 82,600 um2, 5.9% of the placeable core, mostly the reset
pins of flops without a reset. With the frame set registers in, that put
the band's fullest bin over its ceiling (98.9%). With merging, the final
layout of run r34 keeps 4,539 tie cells (32,900 um2), and each of the 3,257
tied SRAM inputs still has a tie cell of its own, at most 30 um from its
pin.

The route stage puts an antenna diode beside each driven SRAM input and
beside each gate that an SRAM output drives (:doc:`floorplan`). With a tie
cell of its own beside every tied SRAM input (BIST, delay and byte-mask
pins), those inputs need no diode, because the tie cell's drain stands
beside the pin and discharges the net (``diode_skip_ties``). That leaves
1,145 diodes in place of 4,402. In the grade's flow the other 3,257 took
room in the channels after placement, and the legalizer moved some of them
into the next channel: a column-state address diode landed in channel RB,
450 um from its pin, and the write address B_ADDR[8] of both column-state
banks then broke the macros' slew limit (0.70 ns against 0.60 ns).

Placement plan
--------------

The grade signed off these classes below 0.7 ns (run r21). Each one has a
place in the plan, and the trial reports each class by its own name
(``slack_classes`` in ``flow/settings_compact.tcl``):

===================================  =====  ==========================================
class                                grade  placement in the derivative
===================================  =====  ==========================================
region table read enable             0.305  the merge's stage-3 control in the band at
(``s3_valid`` to G0/G1 A_MEN)               the mouth of channel G01, beside G0 and G1
tile store read into the vote        0.419  read registers in channels T01 and T2,
(``rd_data`` to ``s3_vote``)                the vote at the south-west of the band
prop_tready                          0.544  the proposal slice in channel F, at the
                                            proposal pins, as in A
SRAM reads (column state)            0.681  read registers in channel CS under their
                                            pins, held by the density target
association loop                     0.685  in the band's north part, next to the
                                            channels CS and RB
===================================  =====  ==========================================

The placer is not fenced for any class. The trial reports where the merge's
stage-3 registers stand and the worst path of each class. A class that
misses is fixed at its cause, in the arrangement or a setting, before the
layout goes on.

The SRAM clock keeps the grade's lead window: every SRAM clock pin leads the
mean register arrival of clk_core by 0.73 to 1.8 ns at the slow corner and
by 0.29 to 1.8 ns at the fast corner, and the flow aims at 0.75 ns plus a
guard of 0.1 ns (:doc:`speed_grade`, section SRAM reads and the early SRAM
clock). The SRAM tree's root stands beside the clk_core pin, which is now
under the band's east half, so the farthest SRAM (CS1) is about as far from
it as in the grade.

Fast hold was the grade's smallest margin (+0.096 ns, column-state write
data into the SRAM). The repairs aim at a hold margin of 0.1 ns at both
corners, and the trial reports fast hold on the global routes. The repair can
stop short of the margin, as on the pixel inputs, whose minimum input delay
is 0 ns against a fast register arrival of 0.8 ns (+0.04 ns on one trial),
so sign-off's fast hold is the judge.

Repair on the global routes keeps a setup margin of 0.2 ns in place of
0.05 ns, because the grade's own extraction read its worst path 0.17 ns
optimistic against sign-off (:doc:`speed_grade`, section Correlation).

Pins
----

Pins keep A's sides and order by interface. The south pins are placed
again, inside the band, because A's shares of the width would put the
clocks under the east stack's halo.

=====  =============================  =========  =======================================
edge   ports                          layers     placement
=====  =============================  =========  =======================================
west   pix_* (36)                     Metal3,    within channel CS, as in A
                                      Metal5
east   prop_* (67)                    Metal3,    within channel F, as in A
                                      Metal5
south  reg_* (76)                     Metal2     0.41 to 0.54 of the width
                                                 (837.2 to 1,102.6 um)
south  clk_core, clk_reg,             Metal2     0.55 to 0.57 (1,123.1 to 1,163.9 um)
       rst_core_n, rst_reg_n
south  scan_* (18)                    Metal2     0.58 to 0.61 (1,184.3 to 1,245.6 um)
north  none                           none       none
=====  =============================  =========  =======================================

Power grid
----------

The grid is A's, placed again on the new outline:

* Metal1 rails on every row.
* TopMetal1 straps in VDD and VSS pairs, 4.0 um wide at a pitch of 75.6 um,
  run from the south to the north core edge over the whole width. They are
  the block's supply pins, and the rails join them through via stacks of two
  cuts across.
* Metal5 straps over each macro alone, placed from the macro's own outline,
  which cross its Metal4 supply pins (VDD!, VDDARRAY!, VSS!).
* Nothing on TopMetal2, which belongs to the SoC.

With no notch, every TopMetal1 strap runs the full height. The sign-off's
static drop against the specification's 3% settles the widths again.

Spare cells
-----------

The spare groups keep A's mix and ties (:doc:`floorplan`, section Spare
cells). They stand on two grids, one over the band and one over the
northeast corner, so that every point of the logic has a group nearby and no
group sits in a channel mouth:

================  ========================  ============  ===================
region            extent (um)               groups        pitch (um)
================  ========================  ============  ===================
band              814.16 to 1,268.72,       3 x 10        151.5 x 152.0
                  11.34 to 1,530.90
northeast corner  1,268.72 to 2,031.84,     4 x 3         190.8 x 158.9
                  1,054.17 to 1,530.90
================  ========================  ============  ===================

The band's outer columns stand half a pitch (75.8 um) inside the band. A
group's gates span about 40 um, so they stay more than 40 um from the band
edge, clear of the channel mouths. The largest distance from a point of a
region to the nearest group is half the diagonal of its pitch, 107.3 um in
the band and 124.2 um in the corner, so the bound is 125 um
(``spare_distance_max``), and the floorplan check fails a layout in which
any placeable point of the two regions is farther from a group. The 42
groups hold 588 cells (7,392 um2).

Spare ties
~~~~~~~~~~

B1 and B2 each changed Metal1, because the router reached the tied spare
inputs through Metal1 jogs, and a metal-only change had to remove them. In
the derivative, the tie nets are kept to Metal2 and above
(``tools/spare_ties.tcl``), so that each spare input is left by a Via1 on its
own pin shape. The floorplan check lists every spare input that is reached
otherwise (``spare_tie_via_only``): one with no Via1 on its pin, or with a
Metal1 wire or patch of its tie net on the pin. The layer range does not
hold at the pins themselves, and on the signed-off layout of run r34, 955
of the 1,008 tied inputs are left by a via alone. The B input of 39 of the
42 or2 cells keeps a Metal1 patch or wire beside its via, one flop's D and
SCD inputs, which lie side by side, are joined on Metal1, and twelve other
inputs keep a Metal1 wire or patch. A metal-only change that uses one of
these 53 inputs changes Metal1, and the check's list tells which they are.

Floorplan stage and check without a notch
-----------------------------------------

The floorplan stage reads ``notch_width`` and ``notch_height``. With both
zero it creates no notch blockage, no routing obstruction and no row cut,
and the east stack hangs from the north core edge before it is lowered. A
notch of which only one size is zero stops the stage.

The floorplan check then replaces the notch checks by these:

* every hard placement blockage must be the halo of one macro
* no routing obstruction may exist
* in every configuration, a blockage or obstruction that covers nothing (zero
  width or height, or outside the die) is a fault, so that an empty notch
  blockage cannot pass as one

It also counts the spare groups of both regions, checks that each group lies
in its region, and holds the distance bound above.

Power
-----

A goal in the sign-off configuration holds the power on the workload to at
most 43.75 mW, the grade's 43.748 mW. The grade's clock trees took 11.8 mW of
it. The derivative's clock trees are shorter, since the die is 18% smaller,
and its wires as a whole are expected to shorten too. The record run gives
the clock trees' share, the wire length and the final density against the
grade's.

The frame set registers of the input stage (:doc:`frame_set`) raised the
derivative's power to 46.3 mW (run r33). In the power table by instance,
the four skid entries' sets (260 flops, 1.51 mW), the proposal prefetch
queue (256 flops, 1.43 mW), the skid entries' beats (136 flops, 0.77 mW),
the frame configuration queue (90 flops, 0.52 mW) and the input register's
copy of the set (65 flops, 0.38 mW) each drew 5.6 to 5.8 uW a flop, which is
the clock pin's power of a flop clocked in every cycle. Their entries are
written one at a time, so ``eco/compact_power.patch`` gives each entry of
the skid buffer, the frame configuration queue and the prefetch queue a
clock gate of its own (``rpe_clock_gate``), opened in the cycle that writes
the entry. At full rate a skid entry is written in one cycle of four, a
configuration entry once a frame and a prefetch entry once for each
proposal word read.

The patch also drops the input register's copy of the set. A beat's set is
then taken from the core as the beat enters the skid buffer, one cycle
after its transfer. Only a capture in the transfer cycle itself gives a
different result, the new set where B2 gives the old one, and such a
capture meets the beat, so :doc:`spec`, section *Configuration*, allows
either set. B2's testbench and the frame set test pass on the patched RTL,
and its netlists are proven equivalent to it, not to B2's RTL. This departs
from the plan, which keeps the derivative on B2's RTL but for changes made
for timing, and the derivative differs from B2 in that one cycle
(:doc:`design_review`, row 72). B2 and the
other configurations keep the tree's RTL. On the derivative's layout of run
r34 the workload reads 41.1 mW.

Trial
-----

A trial placement and global route at 7.407 ns gates the arrangement
(``make compact-trial``): no overflow on the first and the repaired global
routes, the density ceilings above, every class, the SRAM lead and fast hold
reported, the slew, capacitance and fanout limits read (``limits.rpt``), and
the slow corner's setup, with scan flops, clock gates, OCV and uncertainty
in, within 5% of the period (0.37 ns). The route stage stops
after its repaired global routes in ``trial_route`` and writes its reports
there. The run record ``runs/r28_compact_trial.rst`` gives the trials, their
classes, the congestion and the density maps.

The accepted trial (trial 13) had no overflow, met every density ceiling
and read +0.394 ns of setup on its global routes. Its routed layout signed
off with +0.482 ns of setup, +0.076 ns of fast hold, 43.5 mW and a drop of
0.244% (run ``runs/r29_record_compact.rst``), and its cells fill 74.9% of the
placeable core without fill.
