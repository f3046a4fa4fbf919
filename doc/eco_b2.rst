Revision B2 at 135 MHz metal-only change
========================================

Revision B2 at 135 MHz (``ikebana_rpe_revb1_135_eco1``) is the 135 MHz speed
grade reading VERSION 2. B2 first fixed the register reset during a
configuration transfer (:doc:`design_review`, row 40) as a metal-only change
of the grade's release 1.3 layout, as described below. The tree's RTL now
holds that fix, and the grade is laid out again with it and with the frame
set of :doc:`frame_set`, so B2 is a change of the grade's new layout on the
metal and via layers only that makes VERSION read 2, from the spare cells
that the grade placed (:doc:`floorplan`, section *Spare cells*). No cell is
added, removed, moved or resized, the fill and decap cells stay, and the
TopMetal1 grid and its TopVia1 vias are untouched. The version decode of the
section *The change* is made as before, by ``flow/eco_reset.tcl`` with the
change ``version`` alone. It takes 11 spare gates and touches 26 nets.

VERSION is ``eco/b2_rtl.patch`` (define ``RPE_REV_B2``), and the bench
change is ``eco/b2_bench.patch``. ``make b2-tree`` applies B1's two patches
and then B2's to a copy of the tree in ``build/b2/tree``, ``make b2-synth``
synthesizes the patched RTL (the netlist that equivalence compares with), and
``make b2-gds`` rewires the grade's final layout with ``flow/eco_reset.tcl``
and writes B2's final files in ``build/flow/b2_135``. The sign-off
configuration is ``signoff/ikebana_rpe_revb1_135_eco1.toml``, on the grade's
locked limits. The sections below describe the change as first made on the
release 1.3 layout.

The fault
---------

The sender of ``rpe_config_cdc`` keeps the set that the core will capture in
``held_set``, behind the clock gate ``u_held_gate`` whose enable is
``held_load``. The transfer of a commit runs as follows (clk_reg cycles of
20 ns, core cycles of 7.407 ns):

===========  ==============================================================
phase        what happens
===========  ==============================================================
load         in IDLE with a commit pending, ``held_set`` takes ``commit_set``
request      PREPARE, then SEND: ``request`` rises at the next clk_reg edge
capture      the request passes two core flops, and the core captures
             ``held_set`` at the third core edge after it
return       ``acknowledge`` passes two clk_reg flops back, the sender clears
             the pending commit and waits in RELEASE until it falls
===========  ==============================================================

A register reset clears the sender to LOAD at once. Without the fix the clock
gate then opens on the next clk_reg edge, while rst_reg_n is
still low, and ``held_set`` takes the reset values. The register reset
reaches the core end of the crossing only through its two-flop copy, so a
request already inside the core synchronizer can still be captured for up to
three core edges. If that capture comes after the reload, the core runs the
reset values. If the core edge falls within the reload's clock-to-output
spread, it can take a mix of the two sets.

The fix
-------

The reload waits for the reset to release:

.. code-block:: systemverilog

   assign held_load = ((state == LOAD) || held_from_commit) && reg_rst_n;

``held_from_commit`` is zero while reg_rst_n is low, since the state is then
LOAD, so this is the form ``((state == LOAD) && reg_rst_n) ||
held_from_commit`` in every reachable state. We take the AND form because it
is exactly the function of one AND gate at the clock gate's enable, so the
changed netlist can be proved equal to the RTL register by register. The OR
form differs from it where the state is IDLE while reg_rst_n is low, which a
proof that does not know the asynchronous clear cannot exclude. With the OR
form in the RTL, sign-off's equivalence check failed on the 65 ``held_set``
flops of the same layout (run r24).

The outcome at each phase in which rst_reg_n can fall:

=========================  ============================  ===========================
reset falls                without the fix               with the fix
=========================  ============================  ===========================
before the load            commit dropped, core keeps    the same
                           its set
after the load, before     commit dropped, core keeps    the same
the request                its set
request in the core        core may take the reset set   core takes the committed
synchronizer               or a mix                      set, whole, or keeps its set
after the capture          core has the committed set    the same
=========================  ============================  ===========================

In every case COMMIT reads 0 after the release, and the register side then
loads the reset values into ``held_set``. Nothing in the core changes at the
release: a reset set reaches it only through a fetch, which follows a core
reset. So the second commit after a register reset alone stays required on
every layout, B2 included, and a later core reset alone with no second commit
makes the core fetch the reset values.

The new order at reset assertion is a timing hazard. The clear sends the state
to LOAD, and ``held_load`` rises through the state decode. The AND's reset
input must fall before that, at every corner, or the latch of the clock gate
can pass a high enable and the reload happens after all. We take the AND's
reset input from the net that clears the state flops (``net18491``), so the
reset input sees the same edge as the flops' reset pins, and the decode adds
a flop's clear-to-output delay and two gates (an OR3 and a NAND2). ``make b2-reset-order``
reports both arrivals after rst_reg_n falls at the slow and fast corners,
with the flops' clear arcs enabled. It fails if the latest fall of the reset
input is not ahead of the earliest rise of ``held_load`` at the AND's inputs,
or if the latest fall through the reset input does not reach the clock gate's
enable before the earliest rise through ``held_load``, which counts the AND's
own arcs. It runs on its own extraction and, as ``make
b2-reset-order-signoff``, on the parasitics of the sign-off run, since the
flow's extraction and sign-off differ by up to 0.17 ns on this layout
(:doc:`speed_grade`). ``make
b2-reset-order-fails`` gives the reset input's wire 1 Mohm in the layout's
parasitics and must see the check fail. The simulation sweeps, which have no
delays, cannot show this hazard.

VERSION
-------

VERSION (0x0A) reads 2. In the grade's netlist the decode of 0x0A is merged
into the read multiplexer of ``u_regs.reg_rdata``, so the change works on the
D inputs of the read data flops of bits 0 and 1. With ``a`` the decode of
address 0x0A, and ``D0`` and ``D1`` the grade's D nets, which give 1 and 0
there during a read and 0 outside reads:

* bit 1 takes ``a ? D0 : D1``, a multiplexer,
* bit 0 takes ``D0 and not a``.

``a`` is decoded from the eight address bits after their input buffers in
seven gates, ``NOR(addr[7], addr[6])``, ``NOR(addr[5], addr[4])``,
``OR(addr[2], addr[0])`` and its inverse, ``AND(addr[3], addr[1])``, two
NAND gates, and then one NOR gives ``a`` and one OR its inverse. ID does not
change.

Spare gates
-----------

Twelve gates of three groups are used, each taken by ``flow/eco_reset.tcl`` as the
nearest free spare of its type to its logic, by Manhattan distance:

=====  =================================  ===================  ======================
group  gates used                         distance             logic
=====  =================================  ===================  ======================
g07    AND2                               39 um from the       reset gate of
                                          clock gate           ``held_load``
g00    2 NAND2, 2 NOR2, INV, AND2, OR2    93 to 106 um from    decode of 0x0A
                                          the address buffers
g01    NOR2, OR2, AND2, MUX2              7 to 17 um from the  read data of bits 0
                                          read data flops      and 1
=====  =================================  ===================  ======================

The other 47 groups are untouched, g07 keeps all but its AND2, and g00 and
g01 keep their flops, their XOR2 and MUX2 where unused, and their second INV.

Nets and masks
--------------

The change touches 30 nets: the 12 new gate outputs, ``held_load`` and the
register reset net, the eight address nets, the two D nets of the read data
flops, and the six tie nets that lose spare inputs. Only these lose their
wires. They are routed again on Metal2 to Metal5, so that a spare pin is
reached by a Via1 on its own pin shape, and the router may move other nets'
wires where it needs the room. The targets, set in the sign-off configuration
before the change was made:

* no cell added, removed, moved or resized, and ``[frozen]`` passing,
* at most 60 nets rerouted: the 30 touched nets and up to 30 that the router
  moves,
* the masks that change are Metal2 to Metal5 and Via1 to Via4, and Metal1
  only where a used spare pin had Metal1 of its tie net or a touched net had
  Metal1 at another pin.

Metal1 cannot stay as it is. In the grade's layout the router joined the two
inputs of most spare gates to their tie net with a short Metal1 jog between
the pins, and a used gate's inputs take different signals, so the jog must
go. A touched net is also drawn again whole, and the router picks its Via1
landings and Metal1 patches at the net's other pins again. In the final DEF
every new connection lands on its spare pin with a Via1 and no Metal1 wire.
``make b2-mask-compare`` compares B2's GDS with the grade's layer by layer and
fails on any layer outside the list, which for that reason holds the nine
layers Metal1 to Metal5 and Via1 to Via4.

The register reset net gains one AND2 input. Its driver is an
``sg13g2_buf_8`` with six loads, so slew and recovery change little, and
``make b2-reset-order`` reports the slew at the AND and the worst recovery
and removal on the net at both corners.

Tests
-----

B2's bench (``make bench-b2``) is the locked bench with B1's and B2's patches,
run at 7.407 ns. It expects VERSION 2 and adds a top-level sweep of the
register reset over a configuration transfer, the same sweep for the core
reset and for both resets over a status transfer, and a core reset after a
register reset with no second commit. ``make bench-b2-fails`` shows that the
sweep and VERSION fail on B1's RTL. ``make b2-config-reset-sweep`` runs the
unit sweep of :doc:`design_review` row 40 on B2's ``rpe_config_cdc`` and
passes. Sign-off's
``equiv`` and ``rtl`` prove the changed netlist equal to B2's patched RTL.
The scan chains are the grade's, so its chain shift patterns stay valid.
Capture patterns must be generated again, because the changed read logic and
the AND are new, and in capture mode the reset port now reaches a clock
gate's enable.
