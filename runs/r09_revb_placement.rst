r09 Revision B, synthesis and placement in revision A's floorplan
=================================================================

Revision B's first synthesis of the reviewed RTL gives 37,679 standard
cells, 2,516 (7.2%) more than revision A's 35,163, in line with the plan's
8%. Its floorplan stage reads revision A's floorplan DEF (outline, rows,
tracks, the notch and halo blockages, the 13 macros and the 203 pins) and
the grid is built by the same stage script. The layout comparison of the
placed layouts passes: die, 432 rows, 14 track grids, 13 macros, 203 pins,
21 blockages, 9 via definitions and 42,366 grid shapes are equal.

========================================  ===============  ===============
figure (``make place``, slow corner)      revision A       revision B
========================================  ===============  ===============
cells at synthesis                        35,163           37,679
scan-inserted cell area                   819,036 um2      872,855 um2
utilization of the placeable core         48.1%            51.3%
scan chains on clk_core                   7 x 1,257-1,258  7 x 1,339-1,340
worst setup slack after placement         +1.203 ns        +1.196 ns
association loop, worst slack             +1.738 ns        +1.771 ns
region merge running record, worst slack  +1.622 ns        +1.550 ns
========================================  ===============  ===============

The loop figures come from ``make loop-slack`` on each placed layout (ideal
clocks, placement parasitics). The capture of the parent start beside the
loop's label select costs the loop nothing measurable, and the running
record, which also takes the vote counts in B, loses 0.07 ns. The estimates
at synthesis had read the loop 0.6 ns worse in B, which placement did not
confirm.

After the clock tree, B's worst setup slack is +1.515 ns at the slow corner,
hold +0.350 ns (slow) and +0.100 ns (fast).
