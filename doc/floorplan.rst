Ikebana-RPE floorplan
=====================

The block is a rectangle about 1.4 times as wide as tall, less a notch in the
northeast corner that holds the SoC's fuse bank. The 13 SRAM macros stand in
two stacks of face-to-face pairs, the west stack at full height and the east
stack below the notch. Between the stacks a core band runs the full height
and holds the logic. Pixels enter on the west edge, proposals leave on the
east edge, and the register port, clocks, resets and scan sit on the south
edge. Revision B is built into the same outline, pins, macro placement and
grid.

::

   +--------------------------------------------+
   | CS1  R0          |             |  notch    |
   |== channel CS ====|             |  (fuses)  |
   | CS0  MX          |             |           |
   | RB1  R0          |  core band  +-----------+
   |== channel RB ====|             | G0  R0    |
   | RB0  MX          |  front end  |== G01 ====|
   | T0   R0          |  assoc.     | G1  MX    |
   |== channel T01 ===|  scorer     | G2  R0    |
   | T1   MX          |  merge      |== G23 ====|
   | T2   R0          |             | G3  MX    |
   |== channel T2 ====|  regs, CDC  | F0  R0    |
   |                  |             |== F ======|
   |                  |             | F1  MX    |
   +--------------------------------------------+
     west: pix_*       south: reg_*, clocks,      east: prop_*
                       resets, scan

Macros
------

R0 has its pins on the bottom edge and MX on the top edge, so each pair faces
its shared channel. The macros are never rotated, because the Metal2 pins must
face a channel and the Metal4 supply stripes must cross the Metal5 straps.
The west stack is aligned to the west and north core edges and the east stack
to the east and south core edges, each one halo inside them.

=========  ===============================  ================  ======  =====  ===============
instance   macro                            group             orient  stack  size (um)
=========  ===============================  ================  ======  =====  ===============
CS1, CS0   RM_IHPSG13_2P_512x32_c2_bm_bist  column state      R0, MX  west   685.49 x 219.77
RB1, RB0   RM_IHPSG13_1P_512x64_c2_bm_bist  run buffer        R0, MX  west   784.48 x 191.34
T0, T1     RM_IHPSG13_2P_256x32_c2_bm_bist  tile accumulator  R0, MX  west   702.83 x 136.97
T2         RM_IHPSG13_2P_256x32_c2_bm_bist  tile accumulator  R0      west   702.83 x 136.97
G0 .. G3   RM_IHPSG13_2P_256x32_c2_bm_bist  region table      R0, MX  east   702.83 x 136.97
F0, F1     RM_IHPSG13_2P_256x32_c2_bm_bist  proposal FIFO     R0, MX  east   702.83 x 136.97
=========  ===============================  ================  ======  =====  ===============

Orientations alternate within a pair (first R0, second MX). From the top, the
west stack is CS1, CS0, RB1, RB0, T0, T1, T2 and the east stack is G0, G1, G2,
G3, F0, F1. T2 faces a channel of its own, which opens south into the band. Two
macros whose back edges meet are one halo (10 um) apart.

Channels
--------

A channel holds the wrappers of its pair, with their read registers, and any
logic that serves those macros (the tile store's read-modify-write, the region
table's port logic, the FIFO pointers). It opens into the core band at its
inner end. The FIFO channel also holds the proposal register slice at its east
end, next to the proposal pins.

The width follows from the nets that run along the channel to the band. Over
a macro Metal1 to Metal4 are blocked, and a net cannot climb to Metal5 there,
so every such net runs in the channel itself on Metal3 or Metal5. We count the
pins of each macro from its LEF (every signal pin lies on Metal2 along the
pin edge, at 0.51 um or more apart) and take the ports as the units use them:

* Two-port macros read on port A (ADDR, REN, MEN, DOUT) and write on port B
  (ADDR, WEN, MEN, DIN). Byte masks are tied high, because every write covers
  a whole word, and the other data pins are tied or left open.
* The single-port run buffers use ADDR, WEN, REN, MEN, DIN and DOUT, and drive
  their byte masks as two nets (one a record).
* The BIST pins are tied low and A_DLY and B_DLY high, through two tie nets
  that run as straps along the pin edge.

===========  ===========  ================  =====  =============  ==============
macro        signal pins  tied (BIST, DLY)  other  nets to band   read registers
===========  ===========  ================  =====  =============  ==============
2P 256x32    372          156               216    84             32
2P 512x32    376          158               218    86             32
1P 512x64    348          143               205    142            64
===========  ===========  ================  =====  =============  ==============

A channel carries the band nets of its macros and six nets of its own (clock,
scan in and out, scan enable, two ties). The tech LEF gives Metal3 and Metal5
a pitch of 0.42 um, horizontal. Global routing keeps half of Metal3 for cell
access and 15% of Metal5, so a channel gives ``0.5 / 0.42 + 0.85 / 0.42 =
3.21`` usable tracks a um of width. The width is the routing need rounded up
to whole rows (3.78 um) inside the pin-edge halos::

    routing = nets / 3.21 um
    width   = halos + rows x 3.78,  rows = ceil((routing - halos) / 3.78)

The rows must also hold the read registers at 60% fill (sg13g2_sdfrbpq_1 is
16.8 um wide), which never binds.

=======  ===========  ====  ==========  =============  ====  ==========
channel  macros       nets  routing um  register rows  rows  width (um)
=======  ===========  ====  ==========  =============  ====  ==========
CS       CS1, CS0     178   55.4        3              10    57.80
RB       RB1, RB0     290   90.2        5              19    91.82
T01      T0, T1       174   54.1        3              10    57.80
T2       T2           90    28.0        2              5     28.90
G01      G0, G1       174   54.1        3              10    57.80
G23      G2, G3       174   54.1        3              10    57.80
F        F0, F1       174   54.1        3              10    57.80
=======  ===========  ====  ==========  =============  ====  ==========

The run-buffer channel is the widest because its macros carry 64-bit words in
and out. T2's channel has one pin edge and one halo.

Halos
-----

Every macro has a 10 um halo, a placement blockage. On the pin edge it is the
room in which the pins leave on Metal2 and turn onto Metal3 before the first
row of cells, whose own pin access needs Metal2. The densest 10 um of a pin
edge holds 13 to 15 signal pins (LEF). Each needs a Metal3 track of its own
for the turn, and the two tie straps need two more, which is 17 tracks or
7.1 um. We round this up to 10 um, which also leaves room for the clock
buffer of the pair. The other edges take the same halo, and two back edges
share one.

Utilization and outline
-----------------------

Utilization is the cell area of the scan-inserted revision A netlist divided
by the placeable core: the core less the notch, the macros and their
placement blockages (halos, the gaps between back edges). Channel rows are
placeable and count. 48% fixes the outline at revision A freeze, and revision
B's logic is expected to bring it to about 52% in the same outline.

==========================================  ========================
figure                                      value
==========================================  ========================
cell area at synthesis, ASSOC_LANES 2       686,146 um2 (run r03)
cell area, scan-inserted revision A         819,036 um2 (run r04)
outline from it                             2,320.8 x 1,655.64 um
notch                                       732.8 x 525.2 um
utilization at placement                    48.0% (run r04)
==========================================  ========================

The outline is not frozen yet. It is computed again from the netlist at
revision A freeze.

The die is ``W x H`` with ``W = 1.4 H``. The core is the die less a margin
``m = 10`` um on every side. The notch spans the east column (the east stack
with its halos, 722.83 um, plus the margin), so its width is
``wn = 732.83`` um, and its height is ``hn = 0.1 W H / wn``. With ``A`` the
cell area and ``B`` the blocked area of both stacks (macros, halos and gaps,
1,665,350 um2 with the channels above), the placeable core is::

    P(H) = (1.4 H - 2m)(H - 2m) - (wn - m)(hn - m) - B

Setting ``P(H) = A / 0.48`` gives ``a H^2 + b H + c = 0`` with::

    a = 1.4 - 0.14 (1 - m / wn)
    b = -4.8 m
    c = 4 m^2 + m (wn - m) - B - A / 0.48

The height is the positive root, unless a stack needs more:

* the west stack, 1,509.45 um with its halos, plus ``2 m``
* the east stack, 1,035.22 um, plus ``m``, below the notch:
  ``H - hn >= 1,045.22`` um

``scripts/outline.py`` computes this from the cell area, the macro sizes
(read from the kit's LEF) and the channel widths, and prints W, H, the notch,
the die area and the placeable core. Channels can be set with
``--channel NAME=UM``. It exits with 1 when a LEF or its pins are missing and
with 2 when the cell area is not given.

Worked example
~~~~~~~~~~~~~~

For the plan's estimate of 0.75 mm2 of cells
(``scripts/outline.py --cell-area 750000``):

========================  ====================================
figure                    value
========================  ====================================
placeable core needed     1,562,500 um2
height needed             utilization 1,616.6 um, west stack
                          1,529.5 um, east stack 1,443.0 um
W x H                     2,263.2 x 1,616.6 um
notch                     732.8 x 499.3 um
die area                  3,658,695 um2 (3,292,826 less the
                          notch)
core band                 715.9 um wide
placeable core            1,562,500 um2 (48.0%)
========================  ====================================

Utilization binds, and the stacks leave 87 um (west) and 72 um (east) of
height, which joins the band. The final outline is computed the same way from
the first synthesis and joins the limits at RTL freeze.

Core band
---------

The band, about 716 um wide in the example, holds the pixel front end near the
outlet of the column-state channel, the association unit and the scorer in the
middle, the region merge toward the east stack, and the register file and the
crossings at the south edge. The region around rpe_assoc is placed at a lower
density, so that revision B's logic, which sits mostly beside the association
loop, fits without moving a macro, pin or strap.

Spare cells
-----------

The next change to the block is expected to be metal-only, so the layout
carries groups of spare cells that such a change can wire up. A group holds
what a small compare and gate need:

=================  =====  ==================================================
cell               count  use in a change
=================  =====  ==================================================
sg13g2_nand2_1     2      gating and inversion
sg13g2_nor2_1      2      gating and inversion
sg13g2_inv_1       2      polarity
sg13g2_and2_1      1      gating without an inverter
sg13g2_or2_1       1      gating without an inverter
sg13g2_mux2_1      1      selecting or holding a value
sg13g2_xor2_1      1      one bit of an equality or magnitude compare
sg13g2_sdfrbpq_1   1      a new state bit, with reset and a scan input
sg13g2_tielo       3      ties for the 24 inputs, at most 8 loads each
=================  =====  ==================================================

The fix expected for revision B's association (a narrow run under a wide
background parent still forms a bin-3 pair, design review row 27) adds a
condition on the run's width to the pair: a small compare and a gate, which
one group, or two neighbouring groups for a wider compare, can build.

The groups stand on a regular grid over the core band, the area between the
halos of the west stack (x = 814.16 um) and the east stack (x = 1,587.44 um)
over the full height of the rows (y = 11.34 to 1,644.30 um). The band is
773.3 x 1,633.0 um, so 5 columns and 10 rows of groups give a pitch of
154.7 x 163.3 um, close to square, and every point of the band lies within
112 um of a group. The outermost columns stand half a pitch (77 um) inside
the band, clear of the 40 um channel mouths, so no group sits under a macro
halo, in a channel mouth or in the notch. Points deep in the west channels lie
up to 885 um from a group. Each group takes two rows: the ten gates on the row
of its grid point and the flop with the three tie cells on the row above.

The 50 groups hold 700 cells and 8,800 um2, 0.99% of revision A's placed
standard-cell area at placement and 0.93% of revision B's. Counted beside the
scan-inserted netlist, utilization by the definition above is 48.6% for A
(48.1% without spares) and 51.8% for B (51.3%).

.. image:: images/spares.png
   :width: 480

The spares are made by their own flow stage (``flow/spares.tcl``) on the
power-grid checkpoint, before global placement, so the placer and every
repair work round them. They are placed as fixed cells and marked
dont_touch with their tie nets, so no repair, resizing or clock tree
synthesis changes them. Every input is tied low, outputs stay open, the
flop's clock and reset are tied low, and the scan stitching leaves spare
flops out of the chains. Instance names give the group and the cell, for
example ``spare_g17_nand2_0``.

The floorplan check reports the groups (count, mix, area and the largest
distance to the nearest group) and fails when a group is missing or
incomplete, when a spare input floats or is not tied by its own group, when a
spare output drives a net, or when a spare lies in a halo, a channel mouth or
the notch. For a metal-only change it takes the list of spares that the change
uses, and needs those to have every pin connected instead. The first such
change, revision B1, uses 46 gates of the groups g00, g01, g11, g15, g16, g17
and g21 (``doc/eco_b1.rst``). Revision B2 at 135 MHz uses 12 gates of the
speed grade's groups g00, g01 and g07 (``doc/eco_b2.rst``).

Decap and fill
--------------

After routing, the free row space takes decap cells first, the widest first
(``sg13g2_decap_8``, then ``sg13g2_decap_4``), and plain fill
(``sg13g2_fill_2``, ``sg13g2_fill_1``) only in gaps of fewer than four sites.
The antenna diodes of the route stage are placed before the fill, and the
router runs once more after it, so that wires next to the decap cells' Metal1
keep the kit's spacing (M1.b).

Pins
----

=====  =====================================  =========  ================================================
edge   ports                                  layers     placement
=====  =====================================  =========  ================================================
west   pix_valid, pix_data[31:0], pix_sof,    Metal3,    within the height of CS1, alternating layers,
       pix_eol, pix_ready (36)                Metal5     routed east over the west stack on Metal5
east   prop_tvalid, prop_tdata[63:0],         Metal3,    within the FIFO channel, alternating layers,
       prop_tlast, prop_tready (67)           Metal5     1.68 um apart on each
south  reg_* (76), clk_core, clk_reg,         Metal2     under the band, the clocks in its middle and
       rst_core_n, rst_reg_n, scan_en,                   the register port toward the crossings
       scan_mode, scan_in[7:0],
       scan_out[7:0] (98)
north  none                                   none       the notch holds no pin
=====  =====================================  =========  ================================================

Power grid
----------

* Metal1 rails (0.44 um) follow every row.
* TopMetal1 straps run north to south in VDD and VSS pairs across the die and
  are the block's supply pins. Over the notch column they stop at the notch's
  south edge. The rails join them through via stacks at every crossing.
* Metal5 straps run east to west over every macro only, in VDD and VSS pairs,
  and cross the macro's Metal4 stripes (VDD!, VDDARRAY! and VSS!, which run
  the full height of the macro). VDD! covers only the 47 um next to the pin
  edge and VDDARRAY! the array beyond it, so the straps are placed from each
  macro's own outline, with at least two pairs over each of the two parts.
  They join the TopMetal1 straps above. Keeping them off the channels and the
  band leaves Metal5 there to signals.
* Nothing is placed on TopMetal2, which belongs to the SoC.
* The notch holds no strap, rail or via of the block.

The TopMetal1 straps are 4.0 um wide at a pitch of 75.6 um for each net, and
the Metal5 straps 2.2 um wide at 40 um (``flow/settings.tcl``). These widths
are not derived here. The sign-off drop analysis, against the
specification's 3% a rail, settles them: the worst rail drops 0.198% in
revision A (run r12) and 0.181% in revision B (run r11).

Routing layers
--------------

=========  ==========  ==================================================
layer      direction   use
=========  ==========  ==================================================
Metal1     horizontal  rails, cell pins, short local wiring
Metal2     vertical    signals, macro pins, south pins
Metal3     horizontal  signals, channel runs, west and east pins
Metal4     vertical    signals outside the macros, macro supply stripes
Metal5     horizontal  signals (the only signal layer over a macro), macro
                       straps, west and east pins
TopMetal1  vertical    supply straps and pins only
TopMetal2  horizontal  not used, it belongs to the SoC
=========  ==========  ==================================================

The notch is a hard placement blockage and a routing blockage on every layer.
The floorplan check (``scripts/check_floorplan``) holds the placed design to
the utilization above, the keep-outs, the pin sides, the macro orientations
and the routing layers.
