Revision B1 metal-only change
=============================

Revision B1 changes the pair rule of revision B (:doc:`spec`, section *Pair
rule of revision B1*) and adds the VERSION register (:doc:`interface`). Since
the frame set of :doc:`frame_set`, B1 is synthesized from its patched RTL and
laid out again (``make revb1-gds``, in ``build/flow/revb1``), and this note
describes the change as it was made up to commit 2506bad, where ``make
eco1-gds`` still builds it. We made it as a change of B's release 1.1 layout
on the metal and via layers only, from the spare cells that release 1.1 placed (:doc:`floorplan`, section
*Spare cells*). No cell is added, removed, moved or resized, the fill and decap
cells stay, and the TopMetal1 grid and its TopVia1 vias are untouched.

The RTL change is ``eco/b1_rtl.patch`` and the bench change
``eco/b1_bench.patch``. ``make eco1-tree`` applies both to a copy of the tree in
``build/eco1/tree``, ``make eco1-synth`` synthesizes the patched RTL (the
netlist that equivalence compares with), and ``make eco1-gds`` rewires B's
final database with ``flow/eco1.tcl`` and writes B1's final files in
``build/flow/eco1``. The sign-off configuration is
``signoff/ikebana_rpe_revb_eco1.toml``.

The logic that changes
----------------------

The pair condition of B is formed from the head of the finish queue, where the
record's ``S_c``, ``S_p`` and ``w_c`` leave the four-entry multiplexer and the
displacement ``d = S_c - S_p`` is computed for the angle bin. B's netlist holds
one net for B's pair condition (``paired``, both starts nonzero), which feeds
only the next state of the four ``u_scorer.bin_pair`` registers. B1 puts one
AND gate into that net:

* a six-bit comparison ``d[5:0] < w_c[5:0]``, a ripple of six majority stages
  (``lt1`` to ``lt6``), fed by B's own displacement bits ``d[2]`` to ``d[5]``
  (the subtractor's XNOR outputs, which are inverted for ``d[3]`` and up),
  ``d[0]`` and ``d[1]`` rebuilt from the start bits and B's borrow, and the
  width bits of the record multiplexer,
* the terms ``d[12:6] != 0`` and ``w_c[12:6] != 0`` from B's displacement and
  width nets (B holds ``w_c[11] | w_c[12]`` as one net, which is all the rule
  needs),
* ``pair = paired and (d[12:6] != 0 or w_c[12:6] != 0 or d[5:0] < w_c[5:0])``,
  which replaces ``paired`` at its two loads. The latest displacement bits
  (``d[11]`` and ``d[12]``, then ``d[9]`` and ``d[10]``) enter the last gates
  before the pair gate, and the earlier terms are combined ahead of them.

The VERSION register needs the decode of address 0x0A. B's netlist holds the
read strobe and ``reg_addr[7:4] == 0``; five gates add the rest and one OR
gate puts bit 0 into the D input of ``u_regs.reg_rdata[0]``.

Every tapped net was identified in B's routed netlist by simulating the cone of
the finish queue and the register port with random records, and the resulting
netlist is proved equal to the synthesized patched RTL by sign-off's ``equiv``
and ``rtl`` checks. No register is added or renamed, and no spare flop is used.

Spare gates
-----------

The pair logic takes 40 gates and the VERSION decode 6, 46 of the 500 spare
gates, from seven groups (each group also holds a spare flop, and none is
used). The pair logic lies in the five groups around the displacement and width
logic, which sits between x = 960 and 1,130 um and y = 510 and 670 um: g16 at
its centre, g21 north, g11 south, g17 east beside the width multiplexer and g15
west beside the pair net's loads. A group holds two NAND2, two NOR2, two INV
and one AND2, OR2, MUX2 and XOR2, and the stages were given to the groups by
these types and by an estimate of each path's delay with its wire lengths. The
ripple starts in g16 (bit 0), runs through g21 (bits 1 and 2), g11 (bits 3 and
4) and back to g16 (bit 5), which also combines the early upper terms. The last
gates and the pair gate lie in g15. The ripple runs about 850 um of wire but
leaves its last stage before ``d[11]`` arrives. The VERSION decode lies in g00
beside the address input buffers and g01 beside the read data register.

=====  ===========================================  =============================
group  gates used (free after the change)            logic
=====  ===========================================  =============================
g00    NOR2, AND2, NAND2                            address 0x0A, low bits
g01    NAND2, NOR2, OR2                             read strobe, read data
g11    2 NAND2, 2 NOR2, 2 INV, AND2, OR2, MUX2      bits 3 and 4
       (XOR2)
g15    2 NAND2, NOR2, INV, AND2, OR2, MUX2          ``d[9]`` to ``d[12]``, pair
       (NOR2, INV, XOR2)                            gate
g16    2 NAND2, 2 NOR2, INV, AND2, OR2, MUX2,       bits 0 and 5, ``d[6]`` to
       XOR2 (INV)                                   ``d[8]``, ``w_c[7:6]``
g17    NAND2, 2 NOR2, AND2, OR2 (NAND2, 2 INV,      bit 5 inputs,
       MUX2, XOR2)                                  ``w_c[12:8]``
g21    2 NAND2, 2 NOR2, 2 INV, AND2, OR2, MUX2,     bits 1 and 2
       XOR2 (none)
=====  ===========================================  =============================

After the change the five groups at the scorer's input keep 13 free gates and
their five flops, and the other 43 groups are untouched. A second change there
would take gates from the neighbouring groups g10, g12, g20 and g22.

Routing and antennas
--------------------

The change list touches 99 nets: 46 new gate outputs, the tapped nets of B,
the tie nets that lose spare inputs, ``paired`` and the D net of the read data
register. Only these lose their wires. The global router then routes them
incrementally on Metal1 to Metal5, with B's layer adjustments, and the detailed
router routes them among the wires of every other net, which it may move where
it needs the room. Since every cell stays, no net can have a new diode, and the
decap and fill cells take every gap of four sites or more. An antenna must
therefore be cured by the router's layer changes. The nets of the change are
short (the longest new net is about 310 um), and the stage fails on any
violation of the router's antenna check. ``make antenna-margin`` then runs the
strict deck at 90% of the limits on B1's GDS.

The plan allows 120 rerouted nets for sign-off's ``nets_rerouted``: the 99
touched nets and up to 21 more that the router moves. Every change is on
Metal1 to Metal5 and Via1 to Via4, and ``make eco1-mask-compare`` compares B1's
GDS with B's layer by layer and fails on any other layer. The changed layers
are the masks that the SoC orders again.

Timing of the touched paths
---------------------------

The pair path runs from ``u_assoc.queue_score`` through the record
multiplexer and the displacement subtractor to ``u_scorer.bin_pair``. In B it
had 1.79 ns of slack at the slow corner in sign-off (run r16), with the
displacement bits arriving between 4.9 and 7.2 ns. In B1 it is the block's
worst setup path, since ``d[11]`` and ``d[12]`` now pass three more gates and
the wire to g15 and back. A first change list, whose upper terms took six
gates after ``d[11]``, left it 0.66 ns at sign-off. Bringing ``d[9]`` to
``d[12]`` into the last gates took three of them out; the figures of the final
layout are those of run r17. The VERSION path runs from the register port
inputs and the read strobe to ``u_regs.reg_rdata[0]`` on clk_reg (20 ns), with
a large margin.

The tapped nets are routed again whole, and some grew (``_20429_`` from 149 to
368 um), so their other loads see more delay and capacitance. Sign-off's
electrical check covers slew and capacitance on every net, and hold is judged
again at every corner in run r17.

Tests
-----

B1's bench (``make bench-b1``) runs every test of B on the patched copy, with
B1's expectations for every case (``tests/cases/*.revb1.expect.hex``), the
VERSION register in the register test, and the cases ``false_pair_1`` and
``false_pair_2``, in which the rule decides tile votes and region
orientations. ``make bench-b1-fails`` shows that B1's expectations fail on
B's RTL. Sign-off's ``equiv`` and ``rtl`` prove the changed netlist equal to
the patched RTL. The scan chains are those of B, so B's test patterns stay
valid for the chains' shift, but capture patterns of the changed logic must be
generated again for B1.
