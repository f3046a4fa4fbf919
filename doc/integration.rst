Ikebana-RPE integration
=======================

Ikebana-RPE is delivered as a hardened, flat block in IHP SG13G2 with 13 SRAM
macros inside. It takes pixels on clk_core (115 MHz), sends proposals on an
AXI4-Stream port on the same clock, and is configured over a register port on
clk_reg (50 MHz). Revisions A and B share one outline, one pin list, one macro
placement and one power grid, so either can be placed in the same footprint.
Both are released as release 1.1, signed off by the record runs r15 and
the release runs r16, whose final layouts have the same checksums. Release
1.1 adds spare cells, decap fill and an antenna margin to the layouts of
release 1.0 (runs r13) and keeps its outline, pins, macros and grid. Release
1.2 adds revision B1, a metal-only change of B (section Revision B1), signed
off by the record runs r18 and the release runs r19, and keeps A and B of
release 1.1. Release 1.3 adds the 135 MHz speed grade of B1 (section Speed
grade at 135 MHz), signed off by the record run r22 and the release runs
r23, and keeps A, B and B1 of release 1.2. Release 1.4 adds revision B2 at
135 MHz (section Revision B2 at 135 MHz), and release 1.5 the compact
derivative for the cost-down SoC (section Compact derivative for the
cost-down SoC), signed off by the record run r29 and the release runs r30.
These notes
give what the SoC needs to place, feed, clock and time the
block. The behaviour at the ports is defined in the interface and the
specification.

Layouts with the frame set
--------------------------

After release 1.5 the input stage keeps the set of each accepted beat
(:doc:`frame_set`), and every configuration is laid out again: A, B, B1, the
speed grade and the compact derivative from their own synthesis, and B2 as a
metal-only change of the grade's new layout that makes VERSION read 2. For
the SoC:

* The outline, pins, macro placement, blockages and grid of A, B, B1, the
  grade and B2 are release 1.5's, which the layout comparison with A checks,
  and the derivative keeps its own. Every other layer is new, so all masks
  are new, and B1 and B2 no longer share base layers with B and the 1.3 grade.
* The timing models, netlists, parasitics and spare maps must be taken again
  from ``make views``, and capture patterns generated again.
* A commit written after a frame's first beat has been transferred no longer
  reaches that frame, however long the beat waits in the input stage. FRAMES
  and EVENTS bit 0 count a frame when the engine takes in its last beat, which
  can come later than that beat's acceptance (:doc:`interface`).
* VERSION reads as before (0 in A and B, 1 in B1 and the grade, 2 in B2 and
  the derivative).
* The derivative's RTL carries a patch of its own that gives each entry of
  the skid buffer, the frame configuration queue and the proposal prefetch
  queue a clock gate, for its power goal (:doc:`compact`). It takes a
  beat's set one cycle after the transfer, so a capture in the transfer
  cycle itself gives it the new set where B2 gives the old one, which the
  specification allows.

All coordinates are in um in the block's own frame, with the origin at the
southwest corner of the die. Physical figures were read from the final DEFs
of runs r15 (A and B), whose pin and blockage sections are identical and
equal to those of release 1.0.

Outline and notch
-----------------

The block is a rectangle less a notch in the northeast corner. The notch is
blocked for placement and on every layer from Metal1 to TopMetal2, and holds
no cell, wire, strap or via of the block. The SoC places its fuse bank there.

=========================  ===========================  ==================
figure                     lower left, upper right      size
=========================  ===========================  ==================
die                        (0, 0), (2320.8, 1655.64)    2320.8 x 1655.64
core                       (10.08, 11.34),              2300.64 x 1632.96
                           (2310.72, 1644.30)
notch (northeast)          (1588.0, 1130.44),           732.8 x 525.2
                           (2320.8, 1655.64)
=========================  ===========================  ==================

The die area is 3,842,409 um2, or 3,457,543 um2 less the notch (r06).

Over the block the SoC may route on TopMetal2 only. Metal1 to Metal5 carry
the block's signals and macro straps, and TopMetal1 carries its supply straps.
Inside the notch every layer belongs to the SoC.

Signal pins
-----------

Every signal pin is a shape 0.2 um wide along the edge and 0.72 um deep, on
the die edge. Positions are pin centres along the edge (y on the west and
east edges, x on the south edge). No pin sits on the north edge or in the
notch. The pins of A and B were compared shape by shape and are identical.

==================  ====  =====  =====  ==================  ===================
port                dir   width  side   layer               position (um)
==================  ====  =====  =====  ==================  ===================
pix_valid           in    1      west   Metal3              1376.34
pix_ready           out   1      west   Metal5              1368.78
pix_data            in    32     west   Metal3 (17 bits),   1356.18 to 1372.98
                                        Metal5 (15 bits)
pix_sof             in    1      west   Metal3              1367.10
pix_eol             in    1      west   Metal5              1366.26
prop_tvalid         out   1      east   Metal3              184.38
prop_tready         in    1      east   Metal5              180.18
prop_tdata          out   64     east   Metal3 (39 bits),   161.70 to 218.82
                                        Metal5 (25 bits)
prop_tlast          out   1      east   Metal5              189.42
reg_rdata           out   32     south  Metal2              835.68 to 906.72
reg_wdata[11:0]     in    12     south  Metal2              851.04 to 887.52
reg_addr            in    8      south  Metal2              859.68 to 868.32
reg_we              in    1      south  Metal2              871.20
reg_req             in    1      south  Metal2              873.12
reg_ack             out   1      south  Metal2              878.88
reg_irq             out   1      south  Metal2              901.92
reg_wdata[31:12]    in    20     south  Metal2              1399.20 to 1438.56
clk_reg             in    1      south  Metal2              1462.56
rst_reg_n           in    1      south  Metal2              1463.52
clk_core            in    1      south  Metal2              1464.48
rst_core_n          in    1      south  Metal2              1465.44
scan_mode           in    1      south  Metal2              1555.68
scan_out            out   8      south  Metal2              1556.64 to 1563.36
scan_en             in    1      south  Metal2              1564.32
scan_in             in    8      south  Metal2              1654.56 to 1670.88
==================  ====  =====  =====  ==================  ===================

The bits of a bus are not in index order along the edge. Their exact places
are in the abstract (see *Views*). reg_wdata[31:12] are read by neither
revision and sit apart from the rest of the register port, but they are
ordinary input pins.

Supply pins and the SoC grid
----------------------------

The block's supply pins are its TopMetal1 straps. They run north to south,
4.0 um wide, at a pitch of 75.6 um for each net, with VSS 37.8 um east of
each VDD strap. The Metal1 rails and the Metal5 macro straps join them
through via stacks inside the block.

======  ======  ======================  ====================================
net     straps  centres (x, um)         extent (y, um)
======  ======  ======================  ====================================
VDD     31      30.08 to 2298.08        11.12 to 1644.52 for the 21 straps
                                        west of x = 1588.0, 11.12 to
                                        1128.80 for the 10 below the notch
VSS     30      67.88 to 2260.28        10.71 to 1644.52 or 1644.93 for the
                                        21 straps west of x = 1588.0, 11.12
                                        to 1128.80 for the 9 below the notch
======  ======  ======================  ====================================

The SoC feeds the block from its TopMetal2 grid through TopVia2 onto these
straps. Every strap must be connected, because the block's drop figures
assume that all 31 VDD and 30 VSS shapes are held at the supply (see *IR
drop and power*). TopMetal2, whose preferred direction is east to west, is
left entirely to the SoC. The block draws nothing on it outside the notch
blockage.

SoC straps on TopMetal2 above the block must meet rule TM2.bR of the kit's
design rules (SG13G2 Open Source Layout Rules, Rev. 0.4, section 5.25
TopMetal2). Two TopMetal2 lines must be at least 5.00 um apart when at least
one of them is wider than 5.0 um and they run side by side for more than
50.0 um. The rule is not checked inside IND regions. Straps that cross the
block run side by side for far more than 50 um, and the wider spacing then
applies to every strap over 5.0 um wide. The general minimum space (TM2.b) and width
(TM2.a) are 2.00 um.

Clocks
------

The two clocks are asynchronous to each other, and every crossing is
synchronized inside the block. Each clock enters on its own pin and has its
own tree.

=========  ==========  =============  =================  ================
clock      func        shift          setup uncertainty  hold uncertainty
=========  ==========  =============  =================  ================
clk_core   8.695 ns    40 ns          0.26 ns            0.05 ns
           (115 MHz)   (25 MHz)
clk_reg    20 ns       40 ns          0.6 ns             0.05 ns
           (50 MHz)    (25 MHz)
=========  ==========  =============  =================  ================

Both modes are timed with 5% early and late derates on cells and nets.

The insertion delays below run from the clock pin to the clock pins of the
block's registers on the extracted layout. They are the same in func and
shift mode.

=========  ======  =======================  =======================
clock      corner  A, r15 (ns)              B, r15 (ns)
                   min / mean / max         min / mean / max
=========  ======  =======================  =======================
clk_core   slow    1.520 / 1.596 / 1.699    1.738 / 1.819 / 1.924
clk_core   fast    0.706 / 0.742 / 0.784    0.799 / 0.839 / 0.908
clk_reg    slow    0.830 / 0.839 / 0.850    0.825 / 0.833 / 0.844
clk_reg    fast    0.372 / 0.375 / 0.379    0.364 / 0.368 / 0.375
=========  ======  =======================  =======================

clk_core has 8,803 register sinks in A and 9,376 in B, and clk_reg has 334
in both. The sign-off timer uses its own extraction, in which the slow and
fast corners take the kit's nominal capacitance times 1.12 and 0.88. It puts
the mean arrival of clk_core at 1.642 ns (slow) and 0.719 ns (fast) in A,
and at 1.877 ns and 0.810 ns in B (r15). The registers that face the ports
lie within 0.069 ns (A) and 0.121 ns (B) of that mean at the slow corner.

The SRAM clock pins are fed early on a branch of their own. A buffer beside
the clk_core pin drives a separate tree to the 24 SRAM clock pins, which is
balanced apart from the register tree (the clocking notes, section Early
clock on the SRAM clock pins). The required lead over the mean register
arrival is 0.73 to 1.8 ns at the slow corner and 0.29 to 1.8 ns at the fast
corner. On the final layouts the leads are 0.805 to 0.823 ns (slow) and
0.333 to 0.344 ns (fast) in A, and 0.951 to 0.968 ns and 0.399 to 0.411 ns
in B (r15). The earliest sinks of clk_core are therefore the SRAM
clock pins, not the registers.

Resets
------

rst_core_n and rst_reg_n are asynchronous and active low. Each is
synchronized inside for its release, and each may be asserted alone. The
outcome of each is given in the interface, section Resets.

=============  =========================================  ==================================
reset          ports while in reset                       after the release
=============  =========================================  ==================================
rst_core_n     pix_ready and prop_tvalid low. The         The core fetches the committed
               register side keeps its registers and      set, then raises pix_ready. A
               its held set.                              frame in progress is lost, and the
                                                          source starts again with pix_sof.
rst_reg_n      reg_ack and reg_irq low, reg_rdata 0,      The register side loads the reset
               registers at their reset values. A         values before it answers a fetch.
               commit whose transfer has not begun is     COMMIT reads 0. The domain leaves
               dropped, and one that has begun may        reset on the second rising edge of
               still reach the core (see below).          clk_reg.
=============  =========================================  ==================================

Each reset must be held low for at least 100 ns with both clocks running
(5 cycles of clk_reg, about 12 of clk_core, and 14 of clk_core in the 135 MHz
speed grade). A shorter pulse leaves the outcome undefined. rst_core_n is
the ARESETn of the proposal stream, and the SoC's proposal sink must be reset
with it. In scan_mode the reset pins drive the flop resets directly, with no
synchronizer.

A register reset that falls while a commit is being carried to the core
leaves the core on its previous set or the committed one, whole, in every
configuration. The register side then reloads its reset values into its held
set at the release, and a later core reset alone makes the core fetch them.
After asserting rst_reg_n without rst_core_n, software must therefore write
its set and commit it again before it relies on the core's configuration. A
reset of both domains together is not affected.

Scan
----

The block holds eight chains of mux-D scan flops. No chain crosses between
the clocks, so no lockup latch is needed. The chain lengths were counted in
the stitching reports of r15 (A and B), and agree with the floorplan and
scan check of the routed layouts. The spare flops are on no chain.

=======  ================  ===========  ===============  ===============
chains   ports             clock        length, A (r15)  length, B (r15)
=======  ================  ===========  ===============  ===============
0 to 6   scan_in[6:0],     clk_core     1,257 to 1,258   1,339 to 1,340
         scan_out[6:0]
7        scan_in[7],       clk_reg      334              334
         scan_out[7]
=======  ================  ===========  ===============  ===============

=====  =======  =========  ====================================================
mode   scan_en  scan_mode  what the block does
=====  =======  =========  ====================================================
func   0        0          normal operation, resets through the synchronizers
shift  1        1          every flop loads its scan input, every clock gate is
                           open, the reset pins drive the flop resets directly
=====  =======  =========  ====================================================

In shift both clocks run at 40 ns (25 MHz) from their own pins. The routed
netlists passed a shift simulation that flushed all eight chains (2,644
cycles in A and 2,808 in B, r15). In functional operation scan_en and
scan_mode must be held at 0.

Port budgets
------------

The block is timed against the budgets below. Every input is driven by
sg13g2_buf_2 and every output is loaded with 20 fF. Delays are measured from
the mean arrival of the interface's clock at the block's registers (see
*Clocks*), not from the clock pin. Every minimum delay is 0 ns.

==========================================  =========  =======  ========  ==========
ports                                       clock      mode     input     output
                                                                max (ns)  max (ns)
==========================================  =========  =======  ========  ==========
pix_valid, pix_data, pix_sof, pix_eol,      clk_core   func,    3.5       .
prop_tready                                            shift
pix_ready, prop_tvalid, prop_tdata,         clk_core   func,    .         4.3
prop_tlast                                             shift
reg_req, reg_we, reg_addr, reg_wdata        clk_reg    func,    9.0       .
                                                       shift
reg_ack, reg_rdata, reg_irq                 clk_reg    func,    .         9.0
                                                       shift
scan_in[6:0], scan_out[6:0]                 clk_core   func     3.5       4.3
scan_in[7], scan_out[7]                     clk_reg    func     3.5       4.3
scan_en, scan_mode                          both       func     3.5       .
scan_in, scan_out, scan_en, scan_mode       as above   shift    10.0      10.0
==========================================  =========  =======  ========  ==========

The SoC must meet these figures at the pins:

* An input must arrive at its pin no later than the input budget after the
  clock edge at the mean register arrival, and must not change before that
  edge.
* The path from an output pin to the SoC's capturing register, setup
  included, must fit in the output budget before the next edge at the mean
  register arrival. The block assumes that the SoC needs no hold time beyond
  that edge.
* The SoC's clock on each interface must be balanced to the mean register
  arrival of the block, or the difference must be taken from these budgets.
* The reset pins are bounded by 8.695 ns (7.407 ns in the speed grade) to the
  block's synchronizers, with no hold relation to either clock. The SoC only has to meet the minimum
  pulse of 100 ns.

IR drop and power
-----------------

The specification's limit is a static drop of 3% of the supply on each rail,
from the SoC's supply to the cells. The block's figures below were measured
with the supply fed at its TopMetal1 pins, held ideal at all 31 VDD and 30
VSS shapes. The SoC's own drop above those pins is not included. The share
left to the SoC's grid is 3% less the block's figure on the same rail, from
the supply of 1.20 V.

The figures are those of the final layouts of the record runs r32 (A, final
DEF 10d4b030) and r34 (B, 67c430d1). The drop of each rail was read by the
sign-off drop check of run r35 on the same final DEFs, rebuilt.

======  ================  ==================  ================  ==================
rail    A, drop           A, left to the SoC  B, drop           B, left to the SoC
======  ================  ==================  ================  ==================
VDD     0.200% (2.40 mV)  2.800% (33.60 mV)   0.172% (2.07 mV)  2.828% (33.93 mV)
VSS     0.218% (2.61 mV)  2.782% (33.39 mV)   0.293% (3.51 mV)  2.707% (32.49 mV)
======  ================  ==================  ================  ==================

The share applies at every strap, including the ten VDD and nine VSS straps
below the notch. An SoC that places A, B, B1, the speed grade or B2 in the
one footprint must keep to the smallest share of them on each rail: 2.800%
on VDD (A) and 2.682% on VSS (the grade and B2, sections Speed grade at 135
MHz and Revision B2 at 135 MHz). Only the static drop has been analysed.

The power of the workload run at the typical corner is 37.9 mW for A (r32)
and 40.2 mW for B (r34), of which 44.6 uW and 42.0 uW are leakage (r35).

Spare cells and decaps
----------------------

Both revisions carry 50 groups of spare cells for metal-only changes, at the
same places in A and B, on a 5 x 10 grid over the core band between the two
macro stacks (pitch 154.7 x 163.3 um, ``doc/floorplan.rst``, section Spare
cells). Each group holds 2 NAND2, 2 NOR2, 2 inverters, an AND2, an OR2, a
MUX2, an XOR2 and a scan flop (``sg13g2_sdfrbpq_1``), with three tie cells
that hold all 24 inputs low. Outputs are open, the flop's clock and reset
are tied low, and no spare flop is on a scan chain. The spares are part of
the netlist without physical-only cells, so an LVS of the SoC sees them,
and they draw 0.10 uW of leakage in each revision (r15).

``build/views/{a,b,b1}/ikebana_rpe.spares.csv`` is the spare map: one row for
each spare cell with its group, instance, master, lower left corner and
orientation in the block's frame, whether it is free, used or a tie cell,
and the net of each pin. A
metal-only change picks the nearest group from it, cuts the inputs that it
needs from their tie net and wires them, and leaves the rest tied. Instance
names carry the group (``spare_g17_mux2_0``). The maps of B and B1 are
checked equal to A's in cells and places by ``make views``.

Free row space is filled with decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``) wherever four sites or more are free, and with plain
fill elsewhere: 44,384 decap cells in A and 38,779 in B, about 72% and 67% of
the free row space, adding 32.2 uW and 27.6 uW of leakage at the typical
corner (r15). The spare groups hold no antenna diode, and because the decaps
take every gap of four sites or more, a metal-only change can add none. A
long new net must keep its antenna ratio with metal. The routed nets of both
revisions keep 10% under the kit's antenna limits under the strict deck. The
change of revision B1 routed 46 new nets, the longest of them 335 um
(``eco1_lt3``, 325 um on Metal4, from group g21 to g11), whose worst
cumulative ratio in the router's check is 86.6 against the limit of 200, at
the select pin of ``spare_g11_mux2_0``.

Revisions A and B
-----------------

B adds a coarse orientation of each region and changes nothing else at the
ports. Its classes, boxes, scores, tile counts and proposal order are those
of A.

=====================================  =============  ==========================
item                                   revision A     revision B
=====================================  =============  ==========================
ID register (0x00)                     0x52504541     0x52504542
proposal word, bits 31:30              0              dominant angle bin of the
                                                      region (0 upright, 1 right,
                                                      2 left, 3 flat)
tile record, reserved field (32 bits)  zero           angle0 to angle3
region table, third and fourth banks   zero           vote counts V0 to V3
other registers and fields             as B           as A
=====================================  =============  ==========================

The tile records and the region table are held in SRAM inside the block.
Their angle and vote fields cannot be read over the register port and show
only through the orientation field of the proposal word.

The two revisions are drop-in replacements in one footprint. The final DEFs
of r15 have the same die, pins and blockages, and the same placement of the
13 macros, the same spare cells and the same supply grid. The layout
comparison of r15 found the same 432 rows, 14 track grids, 13 macros, 203
pins, 21 blockages, 9 vias and 42,366 grid shapes. Software tells them apart by the
ID register.

Revision B1
-----------

B1 is revision B with the metal fix of release 1.2 (``doc/eco_b1.rst``). It
drops the false orientation pairs of design review row 27 and adds the VERSION
register. Its base layers are B's, so B1 is made from B's wafers or masks up
to Via1 and needs new masks for the nine layers below. Everything else that
the SoC sees is B's.

=====================================  ==========================  ===========================
item                                   revision B (release 1.1)    revision B1 (release 1.2)
=====================================  ==========================  ===========================
pair rule                              the conditions of *Pairs*   also ``d < w_c`` when
                                                                   ``d <= 63``
ID register (0x00)                     0x52504542                  0x52504542
VERSION register (0x0A)                not named, reads 0          reads 1
proposal word, bits 31:30              orientation                 orientation by B1's rule
other registers, fields, ports         as B1                       as B
cells, fill, pins, macros, grid        B's                         B's, unchanged
changed masks                          .                           Metal1 to Metal5, Via1 to
                                                                   Via4
=====================================  ==========================  ===========================

Software reads VERSION to tell B1 from B, since ID is the same. On A and B the
read returns 0, so the same firmware runs on all three.

B1's orientation field differs from B's only where a region's votes change.
Over the 28 test cases B forms 310,135 counting pairs and B1 drops 1,862 of
them, all of bin 3 (``model/pair_figures.py``), and 6 of the 13 proposals of
the cases false_pair_1 and false_pair_2 change their orientation.

The timing model of B1 differs from B's only inside the block. Its port
paths and clock insertion are those of B within the figures of run r18, since
no port path, clock cell or register changed. B1's hand-off views are in
``build/views/b1/``, written by ``make views`` from B1's own layout, and its
spare map marks the 46 spare gates that the change uses. The scan chains are
B's, but capture patterns that cover the changed logic must be generated
again for B1.

Speed grade at 135 MHz
----------------------

The speed grade ``ikebana_rpe_revb1_135`` is B1's function laid out again
for clk_core at 7.407 ns (:doc:`speed_grade`). Its outline, pins, macro
placement, blockages and power grid are A's, and ``make views`` finds its LEF
pins and its spare map equal to A's, so the SoC places it in the same
footprint with the same abstract. Every other view is its own, because its
cells, clock trees and wires are new, and it needs a full mask set.

=======================================  ====================  ====================
item                                     B1                    speed grade
=======================================  ====================  ====================
clk_core in func                         8.695 ns (115 MHz)    7.407 ns (135 MHz)
clk_reg, shift clocks, uncertainties     as A                  as A
port budgets in ns                       as A                  as A
reset pins bounded to the synchronizers  8.695 ns              7.407 ns
minimum reset pulse                      100 ns, 12 cycles of  100 ns, 14 cycles of
                                         clk_core              clk_core
ID and VERSION                           0x52504542, 1         0x52504542, 1
power of the workload run (typical)      39.5 mW (r33)         47.2 mW (r33)
static drop, VDD and VSS (r35)           0.181%, 0.207%        0.192%, 0.318%
LEF abstract, pins, spare map            A's                   A's
timing models, netlist, parasitics       its own               its own
=======================================  ====================  ====================

Power and drop are those of the final layouts of the record run r33 (B1,
final DEF 687caffc, and the grade, 43b22975), the drop of each rail read by
run r35 on the same final DEFs, rebuilt. The grade's drop leaves 2.808% on
VDD and 2.682% on VSS to the SoC's grid, and B1's 2.819% and 2.793%.

Software cannot tell the grade from B1 by its registers, since both read the
same ID and VERSION.

The SoC's clocks must be balanced to the grade's own arrivals, which differ
from B's. The insertion delays of the final layout (the flow's extraction,
``make clock-report``) and the sign-off timer's mean arrivals are:

=========  ======  =======================  ====================
clock      corner  min / mean / max (ns)    sign-off mean (ns)
=========  ======  =======================  ====================
clk_core   slow    1.647 / 1.718 / 1.815    1.777
clk_core   fast    0.765 / 0.796 / 0.837    0.769
clk_reg    slow    0.670 / 0.684 / 0.697    0.699
clk_reg    fast    0.297 / 0.312 / 0.322    0.305
=========  ======  =======================  ====================

The mean arrival of clk_core at the slow corner is 0.100 ns earlier than B's
(1.877 ns), so an SoC balanced to B's figures would lose that much of the
core port budgets. The registers that face the ports lie within 0.064 ns of
the mean. The SRAM clock pins lead the mean register arrival by 0.909 to
0.928 ns at the slow corner and 0.373 to 0.384 ns at the fast corner, inside
the window of the clocking notes.

The grade's Liberty models (``build/views/b1_135/ikebana_rpe_{slow,fast}_{func,shift}.lib``)
are written with clk_core at 7.407 ns and are checked against the block's own
timing like those of the other revisions.

Revision B2 at 135 MHz
----------------------

Revision B2 at 135 MHz (``ikebana_rpe_revb1_135_eco1``) is a metal-only
change of the speed grade's layout (:doc:`eco_b2`). Up to release 1.5 it was
made on the grade's release 1.3 layout, and the list below gives the change
against that layout. Since the frame set it is made on the grade's new
layout and changes VERSION alone (section Layouts with the frame set). It is
meant for the SoC whose top level is closed on the grade's views. No cell,
pin, macro, blockage, grid shape or fill cell moves, and the masks that
change are Metal1 to Metal5 and Via1 to Via4. For that SoC:

* VERSION reads 2, against 1 in the 1.3 grade. ID does not change.
* A register reset during a configuration transfer leaves the core with its
  previous set or the committed one, whole, and COMMIT reads 0 after the
  release. The second commit after a register reset alone stays required,
  as on every revision, because a later core reset alone fetches the reset
  values.
* Capture patterns must be generated again. The read data logic and one AND
  at the held set's clock gate are new, and in capture mode, where scan_mode
  sends rst_reg_n straight to the register reset net, that port now reaches
  a clock gate's enable. The chains and their shift patterns are the grade's.
* The timing models, netlist and parasitics are B2's own
  (``build/views/b2_135/``), written at 7.407 ns. The LEF abstract, the pins
  and the spare map are A's, with B2's 12 used spares marked.

The clocks and port paths are the grade's, since no clock cell, port path
or register changed, and the insertion delays and mean arrivals of the
previous section hold for B2. Its power on the workload is 47.2 mW (record
run r33, final DEF d3f556eb), and its static drop 0.192% on VDD and 0.318%
on VSS (run r35 on the same final DEF, rebuilt), as the grade's. The drop
leaves 2.808% on VDD and 2.682% on VSS to the SoC's grid.

Compact derivative for the cost-down SoC
----------------------------------------

The compact derivative ``ikebana_rpe_revb2_135_compact`` is B2's function
at 135 MHz in a plain rectangle of its own, for the cost-down reader SoC
(:doc:`compact`). It is not a drop-in for A's footprint. Its outline, pins,
macro arrangement, power grid and every view are new, and it needs a full
mask set. There is no notch, so the SoC places its fuse bank elsewhere.

=========================  ===========================  ==================
figure                     lower left, upper right      size
=========================  ===========================  ==================
die                        (0, 0), (2041.92, 1542.24)   2041.92 x 1542.24
core                       (10.08, 11.34),              2021.76 x 1519.56
                           (2031.84, 1530.90)
=========================  ===========================  ==================

The die area is 3,149,130 um2, with an aspect ratio of 1.324. Over the block
the SoC may route on TopMetal2 only, as over A. The abstract
(``build/views/compact/ikebana_rpe.lef``) obstructs Metal1 to TopMetal1 over
the whole die except the pin pockets and the supply pins, and draws nothing
on TopMetal2.

Signal pins keep A's shapes, sides and order by interface. Positions are pin
centres along the edge, read from the final DEF of run r29:

==================  ====  =====  =====  ==================  ===================
port                dir   width  side   layer               position (um)
==================  ====  =====  =====  ==================  ===================
pix_valid           in    1      west   Metal3              1254.54
pix_ready           out   1      west   Metal3              1247.82
pix_data            in    32     west   Metal3 (14 bits),   1242.78 to 1290.66
                                        Metal5 (18 bits)
pix_sof             in    1      west   Metal3              1268.82
pix_eol             in    1      west   Metal5              1252.86
prop_tvalid         out   1      east   Metal3              175.14
prop_tready         in    1      east   Metal3              173.46
prop_tdata          out   64     east   Metal3 (38 bits),   161.70 to 218.82
                                        Metal5 (26 bits)
prop_tlast          out   1      east   Metal3              193.62
reg_wdata           in    32     south  Metal2              837.60 to 1102.56
reg_rdata           out   32     south  Metal2              848.16 to 1018.08
reg_irq             out   1      south  Metal2              945.12
reg_addr            in    8      south  Metal2              957.60 to 965.28
reg_we              in    1      south  Metal2              974.88
reg_req             in    1      south  Metal2              976.80
reg_ack             out   1      south  Metal2              982.56
clk_reg             in    1      south  Metal2              1123.68
rst_reg_n           in    1      south  Metal2              1124.64
clk_core            in    1      south  Metal2              1125.60
rst_core_n          in    1      south  Metal2              1126.56
scan_mode           in    1      south  Metal2              1185.12
scan_out            out   8      south  Metal2              1188.00 to 1195.68
scan_in             in    8      south  Metal2              1232.16 to 1243.68
scan_en             in    1      south  Metal2              1244.64
==================  ====  =====  =====  ==================  ===================

The supply pins are the TopMetal1 straps, 4.0 um wide at a pitch of 75.6 um
for each net, with VSS 37.8 um east of each VDD strap. With no notch, every
strap runs the full core height:

======  ======  ======================  ==========================
net     straps  centres (x, um)         extent (y, um)
======  ======  ======================  ==========================
VDD     27      30.08 to 1995.68        11.12 to 1531.12
VSS     27      67.88 to 1957.88        10.71 to 1531.53
======  ======  ======================  ==========================

Four more VSS shapes on TopMetal1 at x = 2012.42 um stand in the east gap
beside the east stack, at the heights of its macros. The SoC must connect every VDD and
VSS strap from TopMetal2, as for A.

For the SoC's software and test:

* The function and the registers are B2's. ID reads 0x52504542 and VERSION
  reads 2, so software cannot tell the derivative from B2 at 135 MHz by its
  registers.
* A register reset during a configuration transfer leaves the core with its
  previous set or the committed one, whole. The second commit after a
  register reset alone stays required, because the register side reloads its
  reset values and a later core reset alone fetches them.
* The scan chains are the derivative's own (7 x 1,339 to 1,340 flops on
  clk_core and 334 on clk_reg, ``make scan-sim-final``), so shift and capture
  patterns must be generated for this netlist. Capture patterns are not
  generated by the project.
* The timing models (``build/views/compact/ikebana_rpe_{slow,fast}_{func,shift}.lib``),
  netlist and parasitics are the derivative's own, written with clk_core at
  7.407 ns.

Power, drop and clocks, from the record run r34 on the final layout (the
insertion delays from the clock report on the sign-off's parasitics):

==========================================  ===========================
figure                                      derivative
==========================================  ===========================
power of the workload run (typical)         41.1 mW, of it 11.0 mW in
                                            the clock tree buffers and
                                            clock gates
static drop, fed over the TopMetal1 pins    0.163% on VDD, 0.204% on
                                            VSS (2.44 mV)
drop left to the SoC's grid                 2.796%
clk_core insertion, slow                    1.731 / 1.826 / 1.921 ns
clk_core insertion, fast                    0.816 / 0.860 / 0.921 ns
clk_reg insertion, slow                     0.729 / 0.753 / 0.771 ns
clk_reg insertion, fast                     0.314 / 0.326 / 0.338 ns
==========================================  ===========================

The mean arrival of clk_core at the slow corner is 0.077 ns later than the
grade's (1.749 ns in run r33), and that of clk_reg 0.129 ns earlier
(0.882 ns), so the SoC must balance its clocks to these figures and not to
the grade's.

Views
-----

The hand-off views are built by ``make views`` into ``build/views/a/`` for
revision A and ``build/views/b/`` for revision B, from the final layout of
each revision's own build. Each folder holds the same set of files.

=================================  ==========================================
file                               contents
=================================  ==========================================
``ikebana_rpe.gds``                merged GDS of the block
``ikebana_rpe.lef``                abstract. Pins as routed, with the router's
                                   antenna figures. Metal1 to Metal5 are
                                   obstructed over the block except the notch
                                   and a pocket of one spacing around each
                                   pin, TopMetal1 is obstructed except over
                                   the supply pins, and nothing is drawn on
                                   TopMetal2 or in the notch
``ikebana_rpe_slow_func.lib``,     Liberty models, one for each corner and
``ikebana_rpe_fast_func.lib``,     mode, each written in a session with only
``ikebana_rpe_slow_shift.lib``,    that corner's libraries and from the mode's
``ikebana_rpe_fast_shift.lib``     constraints without the driving cell
``ikebana_rpe.v``                  netlist without physical-only cells (fill,
                                   decap and antenna diodes)
``ikebana_rpe.phys.v``             netlist with them and the supply
                                   connections
``ikebana_rpe_typ.spef``,          parasitics. The typical file is the kit's
``ikebana_rpe_slow.spef``,         nominal extraction, and the slow and fast
``ikebana_rpe_fast.spef``          files scale its capacitance by 1.12 and
                                   0.88, as the sign-off corners do
``ikebana_rpe.spares.csv``         spare cell map (section Spare cells and
                                   decaps)
``ikebana_rpe.func.sdc``,          mode constraints as written by the timer
``ikebana_rpe.shift.sdc``          after the block's constraints are read,
                                   for flat timing with the netlist. Port
                                   budgets refer to a register clock pin of
                                   the block, as the block's own constraints
                                   do
=================================  ==========================================

The models are meant to be timed with propagated clocks from the block's
clock pins. Their setup and hold arcs already hold the block's derated
paths and its clock insertion, but their clock-to-output arcs are
underated, so the SoC must apply the specification's 5% early and late
derates to the models' cell delays as it does to its own cells. Timed so,
they agree with the block's own timing to within 1 ps. With ideal clocks
at the SoC the timer adds the models' clock tree delays instead, which this
check does not cover.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views`` runs every check below on both revisions. Each check is also
run on a damaged copy of its input, which it must refuse
(``views-check-fails``).

.. list-table::
   :header-rows: 1

   * - check
     - compares
     - result, A and B
     - damaged copy
   * - abstract
     - the notch, the obstructions on Metal1 to TopMetal2 and every pin shape of the LEF against the routed DEF (``scripts/check_abstract.py``)
     - pass for both (r16): 203 pins and 262 shapes as in the DEF, nothing in the notch or on TopMetal2, open area on Metal2, Metal3 and Metal5 only around pins
     - pin pix_valid moved into the notch: refused
   * - netlists
     - each netlist linked in OpenROAD against the kit's views, and the SDC of each mode read back onto the netlist with the slow SPEF (``scripts/check_netlists.tcl``)
     - pass for both (r16): A 50,013 instances (160,490 with physical-only cells), B 52,930 (162,031), both SDCs read back
     - a filler cell added to the netlist without physical-only cells: refused
   * - arcs
     - setup and hold arcs on every timed input, a clock-to-output arc on every timed output, a capacitance on every input, insertion delays on each clock (``scripts/check_model.py``)
     - pass for all eight models (r16): in func 58 inputs with setup and hold and 100 outputs with clock-to-output arcs, in shift the 8 scan inputs and outputs
     - arcs of pix_valid removed: refused
   * - load and timing
     - LEF, Liberty model and a top netlist linked in OpenROAD with equal pins, and the slack of sample port paths on the model against the block's extracted timing, within 0.005 ns, at both corners and in both modes (``scripts/check_views.tcl``)
     - pass for all eight models (r16): 201 pins in all three views, 80 port paths a revision, at most 1 ps apart
     - arcs of pix_valid removed: no path on the model, refused
   * - pins of A and B
     - every pin shape, direction and use of the two abstracts (``scripts/check_abstract.py --compare-pins``)
     - pass (r16): 203 pins and 262 shapes in common
     - one pin of B moved by one track: refused
   * - spare maps of A and B
     - group, instance, master, place and orientation of every spare cell of B's final DEF against A's map (``scripts/spare_map.py --compare``)
     - pass (r16): 700 spare cells in 50 groups, none differs
     - one spare of the map moved by one site: refused

What was not checked
--------------------

* The SoC's own IR drop above the supply pins. The block's figures start at
  its TopMetal1 pins, and dynamic drop was not analysed.
* Capture in scan. Only the shift and functional modes are constrained and
  signed off, so capture with scan_mode at 1 and scan_en at 0 has not been
  timed at any frequency.
* Extraction corners. The kit provides one extraction model, which is
  nominal. The slow and fast parasitics are its capacitance times 1.12 and
  0.88 (sign-off reports of r11 and r12), not separate process corners.
* SRAM corners. The kit's SRAM models are given at 1.08 V and 125 C, at
  1.20 V and 25 C, and at 1.32 V and -55 C, while the fast corner of the
  standard cells is at -40 C. The fast corner therefore times the macros at
  -55 C and the cells at -40 C.
* The worst antenna ratio inside the block under the strict deck is
  178.5 in A and 179.1 in B (r14), against a limit of 200, and the SoC's
  wiring on an input pin adds to the ratio of the gates behind it.
* The abstract's antenna figures are the router's and were not checked
  against the GDS.
* The written SDCs read back onto the netlists, but the slacks of that flat
  timing were not held to the sign-off figures. On the views' own
  extraction OpenROAD gives +1.515 ns (A) and +0.855 ns (B) of setup slack
  at the slow corner, against +1.615 ns and +0.905 ns from the sign-off
  command (r16).
