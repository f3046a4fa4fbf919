Frame set at the input stage
============================

A frame runs on the set that the core holds when its first beat is
transferred (:doc:`spec`, section *Configuration*). Between the pins and the
frame's start a beat can wait in the input register and the skid buffer of
``rpe_pixel_in``, while ``advance`` is low or while the two-entry frame
configuration queue is full. The queue fills when frames are shorter than the
scorer's time for a frame, for example frames cut to one beat by eol errors,
and a held sink stops ``advance``. The core end of ``rpe_config_cdc`` captures
a committed set at once, so the set has to travel with the beat.

Design
------

``rpe_pixel_in`` registers ``core_set`` beside the pixel data in the input
register (``in_set``), in the cycle that ends the beat's transfer, and writes
it into the beat's skid entry (``skid_set``). The set of the beat at the head
(``head_set``) gives the active values of a frame's first beat, the frame
registers (width, height, gradient threshold, minimum run and module) and the
frame configuration entry (width, module, density, corner and noise), so every
field of ``config_t`` that a frame takes at its start comes from its first
beat's transfer. A capture on the edge that ends the transfer cycle leaves the
beat on the set held before it.

The copies cost 325 flops, 65 bits in the input register and in each of the
four skid entries. A's synthesis grows from 35,285 to 36,258 cells.

We did not hold the capture back instead. Holding it while a first beat waits,
with pix_ready low until that frame starts, costs a few gates, but a commit
then waits for the sink. Software that commits while it holds prop_tready low
and polls COMMIT before releasing the sink would never see COMMIT clear, as
the frame set testbench showed on a trial of that form.

Layouts
-------

The copies change every configuration's netlist, so A, B, B1, the 135 MHz
grade and the compact derivative are synthesized and laid out again, in A's
outline, pins, macros and grid (the derivative in its own). B2 stays a
metal-only change of the grade's layout, which now carries both the register
reset fix and the frame set in its synthesized netlist, so the change only
makes VERSION read 2 (:doc:`eco_b2`).

The first layouts of the larger netlists overflowed their global routes by
one or a few tracks, always on vertical gcell edges in the 20 um strips
between the outer macro edges and the die edge, beside a pair of stacked
macros whose channels hold connected logic. Global placement counts wire
length, not the route around a macro, so it places connected cells on both
sides of a macro, and the router then takes the strip. The fixes, each kept
to the configurations that needed it:

.. list-table::
   :header-rows: 1

   * - cause
     - fix
     - configurations
   * - region merge cells in the rows between bank 0 and the notch, reached
       only around the bank's ends
     - no cell in those rows during global placement (``placement_caps``)
     - A, B, B1 and the grade (B2 keeps the grade's layout)
   * - mid-level clock nets at double spacing in the west strip beside the
       tile store, and in two gcells of the derivative
     - non-default rule on the root nets only (``cts_apply_ndr``)
     - B, B1 and the derivative
   * - 53 proposal output cells at the east end of channel G23, away from
       the banks of channel F
     - east third of channel G23 capped at 30% during global placement
     - B1
   * - an SRAM output 0.3 fF over its 64 fF at A's first sign-off
     - 10% capacitance margin in the repair on global routes
     - A
   * - a weak driver of a 330 um net and SRAM output loads in B, an SRAM
       address pin's slew and one setup path of 0.018 ns in the grade, an
       input port whose loads placement's repair had taken off its buffer in
       B1, at their first sign-offs
     - a repair round on the routed layout that inserts the listed buffers
       (``flow/eco_repair.tcl``): in B after the weak driver and after every
       SRAM output whose load on the sign-off's slow parasitics was over 90%
       of its limit (``scripts/sram_loads.tcl``), in B1 at the port and
       after one such output. The cells within 120 um (B), 40 um (B1) or
       20 um (the grade) of each buffer may shift, since the rows under the
       SRAM pins are full of tie cells and diodes; a buffer legalized more
       than 50 um from its place stops the round
     - B, B1 and the grade
   * - the derivative's power over its goal (46.3 mW against 43.75 mW),
       mostly flops of queues clocked in every cycle, and its band's
       fullest bin over the 95% ceiling, with one tie cell for each tied
       input
     - a clock gate for each entry of three queues in the derivative's own
       RTL patch (``eco/compact_power.patch``), and ties merged by repair
       (``tie_separation`` 0), :doc:`compact`
     - the derivative

The settings live in ``flow/settings.tcl`` and the revisions' own files.

Earlier changes
---------------

The metal-only changes that the new layouts replace stay in the tree outside
the build and CI: ``flow/reset_fix.mk`` with ``scripts/reset_order.tcl`` (the
register reset fix of A, B, B1 and the grade, :doc:`reset_fix`) and
``flow/eco1.tcl`` (B1 on B's layout, :doc:`eco_b1`). They build at commit
2506bad (``make fix-layouts``, ``make eco1-gds``). ``eco/released_rtl.patch``
now only gives the register reset tests their copy before the fix.
