r04 Placement in the outline of the rebuilt netlist
===================================================

The outline was computed again by ``scripts/outline.py`` from the
scan-inserted cell area of the netlist of run r03 (819,036 um2), at 47.3%
in the script, which gives 48.0% by the floorplan check's count of the
placeable rows.

===================================  ===================  ==================
figure                               r02                  r04
===================================  ===================  ==================
die                                  2,442.72 x 1,742.58  2,320.8 x 1,655.64
notch                                732.8 x 581.8        732.8 x 525.2
placeable core (um2)                 2,073,583            1,704,863
scan-inserted cell area (um2)        994,008              819,036
utilization                          47.9%                48.0%
placed cell area after repair (um2)  1,048,275            875,624
scan chains on clk_core              1,344 to 1,345       1,257 to 1,258
scan chain on clk_reg                334                  334
WNS / TNS, slow corner, ideal clock  +1.202 / 0.000 ns    +1.204 / 0.000 ns
===================================  ===================  ==================

The placement is within 5% of the period with ideal clocks, so the outline
is kept for the clock tree. The recovery paths from the scan_mode input
through the reset multiplexers keep 1.50 ns. Not run: clock tree, hold at
the fast corner, routing and IR drop.
