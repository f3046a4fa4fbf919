r17 Revision B1: a metal-only change of B
=========================================

The runs of this record made revision B1 on the working build, from B's final
layout of release 1.1 (DEF checksum 45ef6fc7, run r16), which ``make
revb-finish`` rebuilt unchanged. The ECO stage (``flow/eco1.tcl``) takes 6 to
8 s, the final stage 6 s and the GDS 10 s.

Rule and netlist
----------------

The rule (``doc/spec.rst``, section Pair rule of revision B1) was chosen from
what B's netlist holds. Simulating the cone of the finish queue's head with
random records found, among B's nets, the record's start and width bits at the
queue multiplexer, the displacement bits ``d[2]`` to ``d[12]`` (``d[3]`` and
up inverted) at the subtractor, the borrow of bit 0, ``w_c[11] | w_c[12]`` and
one net for B's pair condition with two loads. The parent's width is not
among them. A full comparison ``d < w_c`` on 12 bits was estimated, not
built: a ripple of spare gates is about 0.2 ns a bit slower than the
subtractor's, so it would have needed a carry-select form of about 70 gates in
ten groups to meet timing. The bound is therefore applied for ``d <= 63``,
a six-bit comparison. The patched RTL synthesizes in 7 s (``make
eco1-synth``, 37,605 cells).

First change list
-----------------

38 gates for the pair bound and 6 for the VERSION decode, in groups g00, g01,
g11, g15, g16, g17 and g21, were rewired and 96 nets routed again. The router
left no marker and no antenna violation. On this layout ``signoff run --only
logic`` gave::

    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 43 s
    PASS  crossings    8 of 8 items passed, 47 s
    ERROR frozen       0 of 1 items passed, 64 s
          error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
    PASS  rtl          6 of 6 items passed, 117 s

The sign-off command reads no database of the router's newer schema, so the
start of ``[frozen]`` became B's final DEF. The second try listed the signal
layers under ``layers``, which names the layers that must stay: every one of
them failed, as it should. With ``layers = ["TopVia1", "TopMetal1"]`` all nine
items passed and the goals read::

    pass cells_added: 0 (at most 0)
    pass cells_removed: 0 (at most 0)
    pass cells_moved: 0 (at most 0)
    pass cells_resized: 0 (at most 0)
    pass nets_rerouted: 108 (at most 150)

The 108 nets are the 96 touched ones and 12 that the router moved, among them
one leaf net of the clk_core tree (``clknet_leaf_301_clk_core``). The tree's
cells, places and sinks did not change. The layout and timing checks of the
sign-off command all passed on this layout (placement, grid, parasitics,
electrical, slack, corners, clocks, constrained, exceptions, sdc, macros,
power, routing, lvs, ir), but the pair path had become the worst setup path::

    0.657  u_scorer.bin_pair[1]/D  from u_assoc.queue_score[0]/Q   (func, slow)
    0.903  u_assoc.g_queue[1].g_slot[4].slot_data[16]/D            (B's worst, 0.905 in r16)

The path read ``d[11]`` at 7.21 ns and passed six spare gates, from g16 to g15
and on to the pair net's loads beside g15.

Final change list
-----------------

The upper terms were rebuilt so that the latest bits enter last: ``d[11] |
d[12]`` selects the multiplexer in front of the pair gate, ``d[9] | d[10]``
and the earlier terms join it through two gates, and all of these lie in g15.
A middle try that only swapped gates between g15 and g16 ran the path through
g16 and g15 twice and lost 0.13 ns; it was not kept. The final list has 40
gates for the pair bound and 6 for VERSION:

==========================  ===================  ===================
figure                      first change list    final change list
==========================  ===================  ===================
spare gates used            44                   46
nets touched                96                   99
nets rerouted (sign-off)    108                  114
pair path, flow extraction  +0.798 ns            +0.934 ns
pair path, sign-off         +0.657 ns            run r18
worst hold, fast            +0.0855 ns           run r18
==========================  ===================  ===================

On the final layout ``signoff run`` (without record) passed lock, design,
size, placement, structure, antenna, equiv, frozen (9 of 9), grid,
parasitics, electrical, corners, slack, crossings, power, exceptions,
constrained, clocks, sdc and bench before it was stopped to start the record
run r18. The own checks of B1 passed on it by hand: the floorplan and spare
check of the routed layout (``spare cells used by the change: 46``), the clock
report, the scan shift simulation (``SCAN PASS: 8 chains flushed in 2808
cycles``), the four-state check of the patched RTL (``XCHECK PASS: 651
samples``), the router's antenna check at 90% of the limits and the
comparison of B1's pins and macros with A's.

Masks
-----

``make eco1-mask-compare`` compares B's and B1's GDS layer by layer (36
layers, 270 s, 1.2 GB)::

    8/0       Metal1.drawing    11435416    11435442   ...    19.162425  changed
    10/0      Metal2.drawing     7042482     7042692   ...   247.654675  changed
    19/0      Via1.drawing       4622740     4622771   ...     6.682950  changed
    29/0      Via2.drawing       2380070     2380206   ...    17.723200  changed
    30/0      Metal3.drawing     2647905     2648270   ...   632.203400  changed
    49/0      Via3.drawing       1273908     1274006   ...     6.353600  changed
    50/0      Metal4.drawing      220631      220939   ...   746.678500  changed
    66/0      Via4.drawing        161456      161555   ...     4.151500  changed
    67/0      Metal5.drawing       44167       44326   ...   934.570000  changed

Every other layer, TopMetal1, TopVia1, Cont, Activ and GatPoly among them,
is the same. All changes lie between x = 866 and 1,216 um and y = 10 and
748 um. Metal1 changes by 19 um2 where the router reached spare pins with
short Metal1 jogs; keeping Metal1 would need pin access by Via1 alone, which
was not tried. ``make eco1-mask-compare-fails`` moved one Metal2 box of B by
0.4 um and added one Via2 square, and the compare with only Metal2 expected
failed and named Via2.

Nets and antennas
-----------------

The longest new net is ``eco1_lt3``, 335 um (325 um on Metal4), from g21 to
g11. The router's check gives it a worst cumulative ratio of 86.6 against
200, at the select pin of ``spare_g11_mux2_0``. The tapped nets are routed
again whole, and the longest of them grew from 149 to 368 um
(``_20429_``, a width bit), which the electrical check covers.

Function
--------

``make bench-b1`` passed 16 of 16 runs on the patched copy before the case
false_pair_2 was added (run r18 has it). In a scratch copy with the bench
patch alone, B1's expectations failed on B's RTL::

    BENCH FAIL registers: address 0a reads 00000000 after reset, expected 00000001
    BENCH FAIL false_pair: tests/cases/false_pair_1: proposal 0: expected 0003006310210003 ...,
      seen 00030063d0210003 ... orientation 3

``make bench-b1-fails`` makes that copy and check in the build folder; it ran
in run r19. ``model/pair_figures.py`` counts, over the 28 cases, 310,135
counting pairs in B, of which B1 drops 1,862 (all of bin 3, 22.3% of bin 3),
248 of them with a parent outside width bins 1 to 4.

Not run here: the strict antenna deck, the drc and lvs checks on the final
change list, coverage, mutants and gatesim of B1; run r18 has them.
