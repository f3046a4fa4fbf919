r05 Clock trees, routing and the first GDS
==========================================

These runs took the netlist of run r04 from placement to a merged GDS. The
flow is that of commit 38eea79.

SRAM clock
----------

The clocking notes ask for the SRAM clock pins 0.75 ns ahead of the
registers at the slow corner. On the shallower tree of the rebuilt netlist
(mean register arrival 1.853 ns) no tap of the register tree near the SRAMs
arrived early enough. A wider search tapped a level-1 net through long
wires, which loaded the register tree and moved its mean arrival from 1.853
to 2.389 ns, and 32 pins ended outside the window.

A buffered clock wire costs about 0.41 ns a millimetre at the slow corner
and 0.25 ns at the fast one (measured on chains of buf_16), and the
column-state pair lies 2.5 mm from the clk_core port. The flow therefore gives
the 24 SRAM clock pins a tree of their own, from a buf_16 beside the port, kept
out of timing repair. Buffers in front of the register root would be added
if the lead fell short. The current layout needs none.

Routing
-------

==========  ===================================  ================================  =========================
run         change                               global-route overflow             where
==========  ===================================  ================================  =========================
10          SRAM tree of its own                 38 edges, Metal2                  strip east of F1
12          east stack on the south core edge    1 edge, Metal2                    core band
13          Metal2 adjustment 0.45               0, then 4 edges after repair      mouth of channel G01
15          rail via stacks two cuts across      0, then 3 after repair            mouth of channel G01
16          TopMetal1 offset 37.6 (trial)        0, then 7 after repair            moved with the strap
17          placement density 0.56               0 and 0                           .
==========  ===================================  ================================  =========================

The strip east of F1 carried every prop_tdata net, because the floorplan
script hung the east stack from the notch and left a band of rows under F1
where the placer put the proposal output registers. The east stack now
stands on the south core edge as the floorplan notes draw it. At the mouth
of channel G01 a TopMetal1 strap's via stacks left 19 vertical tracks a
gcell against 30 beside it; moving the strap moved the overflow, which
confirmed the cause.

Run 18 reached GDS, and the sign-off command's electrical check failed on
119 ports that met logic with no buffer. Ports are now buffered before
repair.

Run 19
------

===================  ==============  ==========  ==========  ====  ==================
stage                slow setup WNS  slow hold   fast hold   TNS   area (um2)
===================  ==============  ==========  ==========  ====  ==================
clock tree           +0.879          +0.272      +0.100      0     2,380,152 (63%)
route, global RC     +0.732          +0.312      +0.078      0     2,431,636 (65%)
final, extracted     +0.774          +0.272      +0.105      0     2,431,636 (65%)
===================  ==============  ==========  ==========  ====  ==================

* SRAM leads at the end: 0.884 to 0.899 ns at slow, 0.353 to 0.364 ns at
  fast, inside the window of the clocking notes.
* Global route: no overflow before or after repair. Antennas after
  detailed routing: 0. Router markers: 0.
* clk_core insertion delay at slow: 1.639, 1.726 and 1.890 ns (min, mean,
  max), at fast 0.741, 0.787 and 0.852 ns. clk_reg at slow: 0.829 to
  0.851 ns. These come from ``scripts/clock_report.tcl`` in the func mode.
* ``signoff run --only slack,electrical,clocks,routing,antenna``: all five
  pass, with setup slack 1.117 ns (func, slow), hold slack 0.096 ns (func,
  fast), clock skew 0.266 ns, port skew 0.085 ns, clock slew 55 ps, 2.94 m of
  wire and 376,961 vias.

Not checked in these runs: the register delay buffers (unused), and the
kit's stricter antenna deck from the sign-off notes.
