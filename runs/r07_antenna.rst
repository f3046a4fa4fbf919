r07 SRAM antenna values and the strict antenna deck
===================================================

The router's antenna check sees a macro pin only through its LEF, so the
three SRAM LEFs of the kit (ihp-sg13g2 0.3.0, ``libs.ref/sg13g2_sram/lef``)
were read. Every signal input carries an antenna gate
area and every output a diffusion area:

===============================  ===========================  ====================
macro                            inputs with ANTENNAGATEAREA  outputs with
                                                              ANTENNADIFFAREA
===============================  ===========================  ====================
RM_IHPSG13_2P_256x32_c2_bm_bist  308 of 308                   64 of 64
RM_IHPSG13_1P_512x64_c2_bm_bist  284 of 284                   64 of 64
RM_IHPSG13_2P_512x32_c2_bm_bist  312 of 312                   64 of 64
===============================  ===========================  ====================

A typical input reads ``ANTENNAGATEAREA 0.20085 LAYER Metal2``. The check
already counts the SRAM inputs, so no run-time copy of the LEFs was made and
``[[macro]]`` keeps naming the kit's views. The comment in the routing stage
that said the abstracts carry no antenna values was wrong and was corrected.
The diodes that the stage places beside each driven SRAM input and each gate
that an SRAM output drives stay.

The kit's deck counts a diode that only a higher metal joins, so the run used a
run-time copy that judges every layer without it (``make antenna-strict``),
and the same copy at half the limits (``make antenna-margin``) to read the
ratios, on the final GDS of revision A (run r06's layout).

=====================================  ==============================
run                                    revision A
=====================================  ==============================
strict deck, markers                   0 (28 rules, 14 min 30 s)
half limits, gates over half           507 gates, 2,288 markers
worst cumulative metal ratio           198.7 (Metal1 to Metal4,
                                       gate at 143.2, 134.4 um),
                                       limit 200
worst via ratio                        under 10 (no Ant.d marker at
                                       half the limit of 20)
=====================================  ==============================

No net is over the limit, so nothing was fixed. The worst gate sits 0.7%
under it. The report reader was seen to fail on the half-limit report
(``ANTENNA FAIL: 2288 markers``, exit 1).
