Register reset fix of A, B, B1 and the 135 MHz grade
====================================================

Revisions A, B and B1 and the 135 MHz speed grade carry the fix of the
register reset during a configuration transfer (:doc:`design_review`, row 40)
that B2 introduced. The tree's ``rpe_config_cdc`` holds it for every
configuration:

.. code-block:: systemverilog

   assign held_load = ((state == LOAD) || held_from_commit) && reg_rst_n;

:doc:`eco_b2`, sections *The fault* and *The fix*, gives the mechanism and why
the AND form is the one that equivalence can prove. With the fix a register
reset during a transfer leaves the core on its previous set or the committed
one, whole, in every configuration.

Since the frame set of :doc:`frame_set`, every configuration is synthesized
and laid out again with the fix in its netlist, and this note describes the
metal-only changes of the released layouts that carried it up to commit
2506bad, where ``make fix-layouts`` still builds them. The four layouts were
released, so we made the fix as a change of each released layout on the metal and via layers only, from the spare cells that
it already holds. No cell is added, removed, moved or resized, the fill and
decap cells stay, and the TopMetal1 grid and its TopVia1 vias are untouched.
VERSION does not change (0 in A and B, 1 in B1 and the grade), since the fix
adds no function that software can use. B2 and the compact derivative are not
changed.

Build
-----

The released layouts are the base of the change. ``make released-tree``
copies the tree to ``build/released`` and applies ``eco/released_rtl.patch``,
which puts back the reload of the first releases, and B1's RTL patch to a
second copy for the grade. The base flows of A, B and the grade synthesize
these copies, and B1's base is B's base with B1's change, so every base
layout rebuilds to its release checksum (A 000141fc, B 45ef6fc7, B1 26cad5eb,
grade 0f37a4cb), and B2 is still made from the grade's base. ``make
fix-layouts`` runs ``flow/eco_reset.tcl`` on each base's final database and
writes the fixed layouts, with a synthesis of the configuration's own RTL
that sign-off compares them with:

=============  ====================  ==================  ============================
configuration  base folder           fixed folder        sign-off configuration
=============  ====================  ==================  ============================
A              build/flow            build/flow/fix_a    ikebana_rpe.toml
B              build/flow/revb       build/flow/fix_b    ikebana_rpe_revb.toml
B1             build/flow/eco1       build/flow/fix_b1   ikebana_rpe_revb_eco1.toml
grade          build/flow/revb1_135  build/flow/fix_135  ikebana_rpe_revb1_135.toml
=============  ====================  ==================  ============================

Each sign-off configuration has a ``[frozen]`` table whose start is its base
layout. B1's start is its own release 1.2 layout, and ``make
fix-b1-mask-compare-b`` holds the fixed B1 to B's base on the nine masks of
B1's change.

Change
------

``flow/eco_reset.tcl`` finds the held set's clock gate and the net that
clears the sender's three state flops, takes the nearest free spare AND2, and
puts it between ``held_load`` and the gate's enable, with its reset input on
that net. Where the net already drives the limits' fanout of 8, the reset
input takes the input net of the buffer that drives it, or of the buffer
above that, which falls earlier. The same script makes B2's change, with its
VERSION gates added. In all four layouts the gate is ``spare_g07_and2_0``:

=============  ================  ==================  =============================
configuration  clock gate (um)   AND2 from the gate  reset input
=============  ================  ==================  =============================
A              (1123.2, 294.8)   117 um              ``net14376``, one buffer
                                                     above the state flops' net
B, B1          (1217.3, 234.4)   37 um               ``net3326``, two buffers above
grade          (1190.4, 223.0)   39 um               ``net18491``, the state flops'
                                                     own, as in B2
=============  ================  ==================  =============================

The change touches four nets: the AND's output, ``held_load``, the register
reset net that feeds the AND and the tie net that loses the two spare
inputs. Only these lose
their wires, and they are routed again on Metal2 to Metal5. The router may
move other nets' wires where it needs the room. The targets in the sign-off
configurations are no cell added, removed, moved or resized, ``[frozen]``
passing, and at most 30 nets rerouted (the 4 touched nets and up to 26 that
the router moves).

Metal1 changes in every layout, because the two inputs of the spare AND2 were
joined to their tie net by a Metal1 jog (:doc:`eco_b2`, section *Nets and
masks*). The other layers that change are those that the routes of the
change and of the nets moved for it use. We read them from the first routed
change and hold each layout to them with ``make fix-<config>-mask-compare``,
which fails on any other layer:

=============  ==============================================
configuration  masks made again
=============  ==============================================
A, B, B1       Metal1 to Metal5, Via1 to Via4 (nine)
grade          Metal1 to Metal4, Via1 to Via3 (seven)
=============  ==============================================

Order at reset assertion
------------------------

The AND's reset input must fall before ``held_load`` can rise through the
state decode, at every corner, as in B2 (:doc:`eco_b2`, section *The fix*).
``make fix-<config>-reset-order`` runs ``scripts/reset_order.tcl`` on each
fixed layout at the slow and fast corners, on its own extraction, and
``fix-<config>-reset-order-signoff`` on the parasitics of the sign-off run.
``make b2-reset-order-fails`` shows the script failing on a delayed reset
input. The margins are in run r31.

Other crossings
---------------

We checked every other register that one domain captures from the other for
a reload while its own domain is in reset. None has one:

* ``u_status_cdc.snapshot`` has no reset and loads only through
  ``snapshot_load``, which both resets clear and hold low.
* ``u_status_cdc.event_toggle`` is cleared by the core's link reset, and the
  register side takes it through four stages, two more than the reset copy,
  so the clear is blocked there first.
* ``u_config_cdc.request``, ``acknowledge`` and ``core_needs_set`` are single
  handshake bits into two-flop synchronizers, cleared by both resets.

Tests
-----

* ``make config-reset-sweep`` sweeps a register reset over a transfer in the
  unit testbench at 7.407 and 8.695 ns and passes on the tree.
  ``config-reset-sweep-fails`` runs it on the released copy, which fails at 6
  and 13 of 30 offsets.
* ``make config-reset-top`` runs ``tb/ikebana_rpe_config_reset_tb.sv`` on A,
  B and B1 at 8.695 ns and on the grade at 7.407 ns. For each of 56 (48 at
  7.407 ns) register resets over the transfer of a set B over a set A, the
  core's set and the proposals, counters and EVENTS of two frames must be
  those of set A or set B, whole. ``config-reset-top-fails`` runs it on the
  released RTL, where the core takes the reset values at 17 of 56 offsets
  (10 of 48 for the grade).
* Sign-off's equivalence proves each fixed layout equal to its
  configuration's RTL, and the locked bench runs on that RTL.

Scan and software
-----------------

The scan chains are the base's, so the chain shift patterns stay valid.
Capture patterns must be generated again, since the AND is new and in capture
mode the reset port now reaches a clock gate's enable. Software still writes
and commits its set again after a register reset alone, because the register
side loads the reset values into the held set at the release and a later core
reset alone fetches them (:doc:`interface`, section *Resets*).
