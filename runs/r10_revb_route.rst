r10 Revision B, global route at the mouth of channel G01
========================================================

With A's settings, B's global route ended with 4 gcell edges over capacity
by one track each, three of them at x 1,612.8 to 1,620 um, y 849.6 to
871.2 um, and one in the core band at (799.2, 835.2). The flow stops on any
overflow before detailed routing.

::

    [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
    comment: capacity:30 usage:31 congestion:1
    bbox = (1612.8000, 849.6000) - (1620.0000, 856.8000) on Layer -
    FLOW-FAIL: global route overflows on 4 gcell edges

The three edges lie at the west mouth of channel G01, between the region
table banks 0 and 1, where a TopMetal1 VDD strap (x 1,615.68 to 1,619.68 um)
and its via stacks at every rail cross the channel. Revision A met the same
place in run r05 (Metal2 then). The nets across it are the banks' read data
and write records of the region merge, which grew in B, and 32 tie cells of
the banks' BIST inputs sit in the first 40 um of the channel. The grid,
macros and pins are A's and may not move, so the fix had to come from the
routing reserve or from placement. Each try ran the routing stage on the same
clock-tree database (placement tries from global placement), and was judged
at global route.

===  ==============================================  ========
try  change                                          overflow
===  ==============================================  ========
m3a  Metal3 reserve 0.45 (A: 0.5)                    2 edges
m3b  Metal3 region reserve 0.3 in the east channels  33 edges
m3c  as m3a, routability-driven global placement     2 edges
m3e  as m3a, region merge cells padded by one site   35 edges
m3f  Metal3 reserve 0.4                              1 edge
m3h  Metal3 0.45, Metal5 0.05                        0
m3i  Metal5 reserve 0.05 (A: 0.15), Metal3 as A      0
===  ==============================================  ========

Metal5 carries no cell pin and only 13.6% of its tracks are used, so its
reserve for pin access is not needed, and lowering it lets the router take
the crossing on Metal5. m3i, the smallest change, is kept in
``flow/settings_revb.tcl``, which only B's stages read. Revision A keeps its
settings and its layout: its final DEF rebuilt from this tree is identical
to that of run r06.

====================================  ===============  ===============
figure                                revision A       revision B
====================================  ===============  ===============
global route overflow                 0                0
router markers after detailed route   0                0
antenna nets after detailed route     0                0
SRAM antenna diodes                   4,310            4,402
setup slack, slow, extracted (final)  +0.774 ns        +1.441 ns
hold slack, slow / fast (final)       +0.272 / +0.105  +0.300 / +0.096
design area                           2,431,636 um2    2,489,044 um2
wire length, vias                     2.94 m           3.23 m, 406,005
====================================  ===============  ===============

The layout comparison of the final DEFs passes with the same counts as at
placement.
