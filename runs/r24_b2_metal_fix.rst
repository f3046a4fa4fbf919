r24 Revision B2 at 135 MHz: a metal-only change of the speed grade
===================================================================

The runs of this record made revision B2 at 135 MHz on the working build,
from the speed grade's final layout of release 1.3 (DEF checksum 0f37a4cb,
runs r22 and r23), which ``make revb1-135-gds`` found unchanged. The ECO
stage (``flow/eco2.tcl``) takes 6 s, the final stage 7 s and the GDS 13 s.

Change list
-----------

The script found its objects by query and took the nearest free spares::

    held set clock gate u_config_cdc.u_held_gate.u_gate at 1190.4 223.02, enable _06306_, register reset net18491
    read data D nets _06602_ and _06620_, address net14786 net14785 net14784 net14783 net14782 net14781 net14780 net14779
    held_load    spare_g07_and2_0   at 1199.04 253.26
    upper_low    spare_g00_nor2_0   at 883.2 90.72
    ...
    rdata0       spare_g01_and2_0   at 1044.48 90.72
    spare gates used: 12, nets touched: 30
    router markers: 0

The detailed router left 19 violations after its first pass and none after
the second, and the antenna check found none.

Equivalence and the form of the fix
-----------------------------------

The first sign-off run (``b2_try1``) was made with the RTL in the OR form
``((state == LOAD) && reg_rst_n) || held_from_commit``. Its ``equiv`` check
failed::

    FAIL  equiv        5 of 6 items passed, 828 s
          fail registers: 65 of 9710 registers' next states differ from the synthesised netlist: u_config_cdc.held_set[0], ...

The layout's AND gives ``(LOAD || held_from_commit) && reg_rst_n``, which
differs from the OR form where the state is IDLE while reg_rst_n is low. The
state's asynchronous clear makes that unreachable, but a register-by-register
proof does not know it. The RTL patch was changed to the AND form
(commit 548c6f9), and the layout stayed as it was. The second run
(``b2_try2``) passed every check but ``record``, which needs a recorded row::

    PASS  equiv        6 of 6 items passed, 264 s
    PASS  frozen       9 of 9 items passed, 267 s
    PASS  slack        39 of 39 items passed, 853 s
    PASS  drc          3 of 3 items passed, 3323 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s

Its goals read ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, and ``nets_rerouted`` 43 (at most 60): the 30 touched
nets and 13 that the router moved. That run used the first bench patch, which
only expected VERSION 2.

Changed nets
------------

Comparing the routing of every net in the grade's and B2's final DEFs gives
the same 43 nets as sign-off's ``nets_rerouted``:

* the 30 touched nets: the 12 new nets ``eco2_*``, ``held_load``
  (``_06306_``), the register reset net ``net18491``, the address nets
  ``net14779`` to ``net14786``, the D nets ``_06602_`` and ``_06620_``, and
  the tie nets ``spare_g00_tie_net_0`` and ``_1``, ``spare_g01_tie_net_0`` to
  ``_2`` and ``spare_g07_tie_net_1``,
* 13 nets that the router moved to make room: ``_02841_``, ``_06488_``,
  ``_06490_``, ``_06558_``, ``_06559_``, ``_06569_``, ``_06670_``,
  ``net20748``, ``spare_g07_tie_net_2``, ``u_config_cdc.held_set[52]``,
  ``u_status_cdc.snapshot[43]``, a bit of the tile store's touched stream,
  and one leaf net of the clk_core tree (``clknet_leaf_282_clk_core``). The
  tree's cells, places and sinks did not change (frozen ``clock_tree``, 0
  changes), and clk_core's skew stays 0.189 ns.

``spare_g00_tie_net_0`` is left with its tie cell alone, since all four of
its NAND2 and NOR2 inputs are used.

Before and after
----------------

Sign-off figures of the grade (release run r23) and of B2 (``b2_try2``), func
mode:

===============================================  ==================  ==================
figure                                           1.3 grade (r23)     B2 (b2_try2)
===============================================  ==================  ==================
setup, slow                                      +0.305 ns           +0.305 ns
hold, fast                                       +0.096 ns           +0.096 ns
hold, slow                                       +0.275 ns           +0.275 ns
scan shift setup, slow                           +3.962 ns           +3.962 ns
power of the workload (typical)                  43.748 mW           43.748 mW
static drop, VDD                                 0.211%              0.211%
wire length                                      3,007,118 um        3,008,033 um
===============================================  ==================  ==================

The setup classes of ``scripts/signoff_classes.py`` read the same worst paths
and slacks in both, within 1 ps, so the 1.3 grade's +0.305 ns on the region
table's read enable is kept. The changed endpoints, all on clk_reg, were read
with ``report_checks`` on each layout with sign-off's parasitics (a reading,
not a sign-off check):

==========================================  ====================  ====================
endpoint, setup / hold slack (ns)           1.3 grade             B2
==========================================  ====================  ====================
``u_regs.reg_rdata[0]`` D, slow             +7.000 / +1.004       +6.739 / +0.870
``u_regs.reg_rdata[1]`` D, slow             +7.132 / +0.915       +6.667 / +0.843
``u_regs.reg_rdata[0]`` D, fast             +9.127 / +0.361       +9.006 / +0.315
``u_regs.reg_rdata[1]`` D, fast             +9.148 / +0.330       +8.977 / +0.305
held set clock gate enable, slow            +16.859 / +1.245      +16.694 / +1.384
held set clock gate enable, fast            +18.409 / +0.480      +18.336 / +0.534
==========================================  ====================  ====================

The read data paths start at the address ports, whose budget takes most of
the 20 ns, and the decode in g00 and the wires to g01 add about 0.3 ns.

The register reset net ``net18491`` (an ``sg13g2_buf_8`` with six loads)
gained the AND's input. On the flow's extraction, read in the same way:

===================================  ==================  ==================
figure                               1.3 grade           B2
===================================  ==================  ==================
slew at the state flops, slow        0.05 ns             0.06 ns (rise)
recovery, worst load, slow           +17.891 ns          +17.883 ns
removal, worst load, slow            +1.243 ns           +1.250 ns
removal, worst load, fast            +0.483 ns           +0.486 ns
===================================  ==================  ==================

Reset order
-----------

``make b2-reset-order`` (own extraction) and ``make b2-reset-order-signoff``
(on ``b2_try2``'s parasitics)::

    slow  reset input falls 1.270 to 1.409 ns, held_load rises 1.894 to 3.026 ns after rst_reg_n, margin 0.485 ns
    slow  at the clock gate the fall through the reset input ends by 1.546 ns, the rise through held_load starts at 2.062 ns, gate margin 0.517 ns
    fast  reset input falls 0.521 to 0.578 ns, held_load rises 0.770 to 1.190 ns after rst_reg_n, margin 0.193 ns
    fast  at the clock gate the fall through the reset input ends by 0.632 ns, the rise through held_load starts at 0.835 ns, gate margin 0.203 ns

The first version of the check compared the edges at the AND's inputs only.
The review of the change (``doc/design_review.rst``, row 52) asked for the
comparison at the gate and on sign-off's parasitics, which were added. With
1 Mohm in the AND's reset wire (``make b2-reset-order-fails``) the check
fails at both corners, with margins of -1.658 ns (slow) and -1.964 ns (fast)
at the gate.

Masks and Metal1
----------------

``make b2-mask-compare`` found exactly Metal1 to Metal5 and Via1 to Via4
changed (xor areas of 4.12 um2 on Metal1, 69.0 on Metal2, 128.6 on Metal3,
247.9 on Metal4 and 289.0 on Metal5). The ECO routes the touched nets on
Metal2 to Metal5. A trial with Metal1 allowed as well (DEF only, not kept)
changed Metal1 shapes on 30 nets against 36 and drew 29 Metal1 wire segments
against 21, so it did not keep Metal1 either. Read from the two final DEFs,
Metal1 changes in three ways:

* the Metal1 jogs that joined the two inputs of each used two-input spare
  to its tie net, which must go since the inputs take different signals,
* Via1 landings and Metal1 patches that the router drew again at the other
  pins of the touched nets (the address nets at the register decode, the two
  D nets, ``held_load`` and the reset net),
* the Via1 landings of the new nets on the spare pins, whose Metal1
  enclosure is part of the via.

No new net has a Metal1 wire. The frozen check's ``base_layers`` item, which
covers the layers below Metal1, found no change.

Picture
-------

``doc/images/eco_b2.png`` (``make pictures``) shows the new nets over the
cells between x = 840 and 1,240 um and y = 0 and 280 um: g00 beside the
address buffers at the south edge, g01 beside the read data flops, and
g07 north of the held set's clock gate.

Not checked
-----------

* Capture in scan mode, where rst_reg_n now reaches a clock gate's enable,
  was neither simulated nor timed.
* The two sign-off runs of this record used the first bench patch. The
  record run r25 runs B2's final bench.
