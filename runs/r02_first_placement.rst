r02 First placement on the designed floorplan
=============================================

The flow of commit caf2af3 took the revision A netlist (ASSOC_LANES 2,
49,991 cells) through the floorplan, scan flop replacement, the power grid,
global placement, scan stitching, repair and detailed placement.

The outline comes from ``scripts/outline.py`` with the scan-inserted cell
area of 994,008 um2: a die of 2,442.72 x 1,742.58 um (W/H 1.40) with a notch
of 732.8 x 581.8 um (10.0% of the die).

===================================  ===============================
figure                               value
===================================  ===============================
placeable core                       2,073,583 um2
utilization (scan-inserted netlist)  47.9%
placed cell area after repair        1,048,275 um2 (50.6%)
components after repair              58,809
scan chains on clk_core              1,345 x 4 and 1,344 x 3 flops
scan chain on clk_reg                334 flops
WNS / TNS, slow corner, ideal clock  +1.202 ns / 0.000 ns
clk_reg WNS                          +6.906 ns
===================================  ===============================

The worst path is the read of a 512x32 column-state bank (6.90 ns clock to
output) into its wrapper register. It meets with ideal clocks and will gain
the early SRAM clock of the clocking plan once the tree is built.

The placement is within 5% of the period, so the floorplan is kept. Not run:
clock tree, hold at the fast corner, routing and IR drop.
