Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainty. Placement runs use ideal clocks, so hold is not yet judged.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01 sizing
     - a49ae2b
     - synthesis
     - .
     - .
     - .
     - .
     - .
     - 852,218 (ASSOC_LANES 2)
     - ``r01_sizing.rst``
   * - r02 first placement
     - caf2af3
     - detailed placement
     - +1.202
     - 0.000
     - not run
     - not routed
     - not routed
     - 1,048,275 placed
     - ``r02_first_placement.rst``
   * - r03 region merge
     - d8487f0
     - synthesis
     - .
     - .
     - .
     - .
     - .
     - 686,146 (ASSOC_LANES 2)
     - ``r03_region_merge.rst``
   * - r04 placement
     - d8487f0
     - detailed placement
     - +1.204
     - 0.000
     - not run
     - not routed
     - not routed
     - 875,624 placed
     - ``r04_placement.rst``
   * - r05 clock tree, route, GDS
     - 38eea79
     - GDS
     - +0.774
     - 0.000
     - +0.272 slow, +0.105 fast
     - 0
     - 0 router markers
     - 2,431,636 design
     - ``r05_clock_tree_and_route.rst``
   * - r06 first full sign-off
     - 29f21bb
     - sign-off
     - +1.117
     - 0.000
     - +0.096 fast, +0.312 slow
     - 0
     - 0 (deck and router)
     - 963,731 cells
     - ``r06_first_signoff.rst``
   * - r07 antenna
     - f491349
     - strict antenna deck
     - .
     - .
     - .
     - .
     - 0 antenna markers (A)
     - .
     - ``r07_antenna.rst``
   * - r08 unused registers
     - 8e32b90
     - synthesis
     - .
     - .
     - .
     - .
     - .
     - 35,163 cells (A), unchanged
     - ``r08_unused_registers.rst``
   * - r09 revision B placement
     - 50f27b7
     - detailed placement
     - +1.196
     - 0.000
     - not run
     - not routed
     - not routed
     - 872,855 scan-inserted
     - ``r09_revb_placement.rst``
   * - r10 revision B route
     - 587fd20
     - GDS
     - +1.441
     - 0.000
     - +0.300 slow, +0.096 fast
     - 0
     - 0 router markers
     - 2,489,044 design
     - ``r10_revb_route.rst``
   * - r11 revision B sign-off
     - b128cde
     - sign-off
     - +1.318
     - 0.000
     - +0.077 fast, +0.284 slow
     - 0
     - 0 (deck and router)
     - 1,021,139 cells
     - ``r11_revb_signoff.rst``
   * - r12 revision A sign-off
     - b128cde
     - sign-off
     - +1.117
     - 0.000
     - +0.096 fast, +0.312 slow
     - 0
     - 0 (deck and router)
     - 963,731 cells
     - ``r12_reva_signoff.rst``
   * - r13 release 1.0, revision A
     - 01add00
     - release sign-off
     - +1.117
     - 0.000
     - +0.096 fast, +0.312 slow
     - 0
     - 0 (deck and router)
     - 963,731 cells
     - ``r13_release.rst``
   * - r13 release 1.0, revision B
     - 01add00
     - release sign-off
     - +1.318
     - 0.000
     - +0.077 fast, +0.284 slow
     - 0
     - 0 (deck and router)
     - 1,021,139 cells
     - ``r13_release.rst``
   * - r14 spares, decaps, antenna margin, revision A
     - aaf396b
     - sign-off trial
     - +1.615
     - 0.000
     - +0.050 fast, +0.197 slow
     - 0
     - 0 (deck and router)
     - 974,017 cells
     - ``r14_spares_decap_antenna.rst``
   * - r14 spares, decaps, antenna margin, revision B
     - aaf396b
     - sign-off trial
     - +0.905
     - 0.000
     - +0.085 fast, +0.284 slow
     - 0
     - 0 (deck and router)
     - 1,033,941 cells
     - ``r14_spares_decap_antenna.rst``
   * - r15 release 1.1 record, revision A
     - aaf396b
     - sign-off, record
     - +1.615
     - 0.000
     - +0.050 fast, +0.197 slow
     - 0
     - 0 (deck and router)
     - 974,017 cells
     - ``r15_record_1_1.rst``
   * - r15 release 1.1 record, revision B
     - aaf396b
     - sign-off, record
     - +0.905
     - 0.000
     - +0.085 fast, +0.284 slow
     - 0
     - 0 (deck and router)
     - 1,033,941 cells
     - ``r15_record_1_1.rst``
   * - r16 release 1.1, revision A
     - 9d5fc1e
     - release sign-off
     - +1.615
     - 0.000
     - +0.050 fast, +0.197 slow
     - 0
     - 0 (deck and router)
     - 974,017 cells
     - ``r16_release_1_1.rst``
   * - r16 release 1.1, revision B
     - 9d5fc1e
     - release sign-off
     - +0.905
     - 0.000
     - +0.085 fast, +0.284 slow
     - 0
     - 0 (deck and router)
     - 1,033,941 cells
     - ``r16_release_1_1.rst``
   * - r17 B1 metal-only change, trials
     - d66c23c
     - ECO on B's routed layout, partial sign-off
     - +0.657 (first list)
     - 0.000
     - +0.0855 fast
     - 0
     - router 0
     - 1,033,941 cells (B's)
     - ``r17_b1_metal_fix.rst``
   * - r18 release 1.2 record, A, B and B1
     - 216ab2f
     - sign-off, record
     - +1.615 / +0.905 / +0.802
     - 0.000
     - +0.050 / +0.085 / +0.085 fast
     - 0
     - 0 (deck and router)
     - 974,017 / 1,033,941 / 1,033,941 cells
     - ``r18_record_1_2.rst``
   * - r19 release 1.2, A, B and B1
     - 80204cd
     - release sign-off
     - +1.615 / +0.905 / +0.802
     - 0.000
     - +0.050 / +0.085 / +0.085 fast
     - 0
     - 0 (deck and router)
     - 974,017 / 1,033,941 / 1,033,941 cells
     - ``r19_release_1_2.rst``
   * - r20 B1's layout at 7.407 ns
     - 7ce6238
     - sign-off slack only
     - -0.486
     - -3.975
     - +0.085 fast
     - 0 (B1's)
     - not run
     - 1,033,941 cells (B1's)
     - ``r20_b1_at_135.rst``
   * - r21 speed grade, first layout
     - 55e3836
     - sign-off
     - +0.305
     - 0.000
     - +0.096 fast, +0.275 slow
     - 0
     - 0 (deck and router)
     - 1,037,889 cells
     - ``r21_speed_grade_first_layout.rst``
   * - r22 release 1.3 record, speed grade
     - 7ce6238
     - sign-off, record
     - +0.305
     - 0.000
     - +0.096 fast, +0.275 slow
     - 0
     - 0 (deck and router)
     - 1,037,889 cells
     - ``r22_record_1_3.rst``
   * - r23 release 1.3, A, B, B1 and the speed grade
     - 5c151b1
     - release sign-off
     - +1.615 / +0.905 / +0.802 / +0.305
     - 0.000
     - +0.050 / +0.085 / +0.085 / +0.096 fast
     - 0
     - 0 (deck and router)
     - 974,017 / 1,033,941 / 1,033,941 / 1,037,889 cells
     - ``r23_release_1_3.rst``
   * - r24 B2 at 135 MHz, metal-only change
     - 548c6f9
     - sign-off without record (b2_try2)
     - +0.305
     - 0.000
     - +0.096 fast, +0.275 slow
     - 0
     - 0 (deck and router)
     - 1,037,889 cells, 43 nets rerouted
     - ``r24_b2_metal_fix.rst``
   * - r25 release 1.4 record, B2 at 135 MHz
     - 89eed86
     - sign-off, record
     - +0.305
     - 0.000
     - +0.096 fast, +0.275 slow
     - 0
     - 0 (deck and router)
     - 1,037,889 cells, 43 nets rerouted
     - ``r25_record_1_4.rst``
   * - r26 release 1.4, A, B, B1, the speed grade and B2
     - 1fc6107
     - release sign-off
     - +1.615 / +0.905 / +0.802 / +0.305 / +0.305
     - 0.000
     - +0.050 / +0.085 / +0.085 / +0.096 / +0.096 fast
     - 0
     - 0 (deck and router)
     - 974,017 / 1,033,941 / 1,033,941 / 1,037,889 / 1,037,889 cells
     - ``r26_release_1_4.rst``
   * - r27 release 1.4 again, B2's bench with status_first_copy
     - c4f20c1
     - release sign-off
     - +1.615 / +0.905 / +0.802 / +0.305 / +0.305
     - 0.000
     - +0.050 / +0.085 / +0.085 / +0.096 / +0.096 fast
     - 0
     - 0 (deck and router)
     - 974,017 / 1,033,941 / 1,033,941 / 1,037,889 / 1,037,889 cells
     - ``r27_release_1_4_bench.rst``
   * - r28 compact derivative, trial placements and global routes
     - 4141f07
     - global route (13 trials), routed in scratch runs
     - +0.394 global route, +0.429 routed (flow's own)
     - 0.000
     - +0.089 fast (global route)
     - 0 first and repaired
     - 0 router markers
     - 1,042,150 cells (74.9% of the placeable core)
     - ``r28_compact_trial.rst``
   * - r29 compact derivative, record sign-off
     - 4141f07
     - sign-off with --record
     - +0.482
     - 0.000
     - +0.076 fast, +0.267 slow
     - 0
     - 0 (deck and router)
     - 1,042,150 cells
     - ``r29_record_compact.rst``
   * - r30 release 1.5, six configurations (B and B2 run again)
     - ec2ab1f
     - release sign-off
     - +1.615 / +0.905 / +0.802 / +0.305 / +0.305 / +0.482
     - 0.000
     - +0.050 / +0.085 / +0.085 / +0.096 / +0.096 / +0.076 fast
     - 0
     - 0 (deck and router)
     - 974,017 / 1,033,941 / 1,033,941 / 1,037,889 / 1,037,889 / 1,042,150 cells
     - ``r30_release_1_5.rst``
   * - r31 register reset fix of A, B, B1 and the grade, record sign-off
     - ad8309e
     - metal-only change, sign-off with --record
     - +1.615 / +0.905 / +0.802 / +0.305
     - 0.000
     - +0.050 / +0.085 / +0.085 / +0.096 fast
     - 0
     - 0 (deck and router)
     - the bases' cells; 19 / 11 / 11 / 6 nets rerouted
     - ``r31_reset_fix.rst``
   * - r32 frame set: new layouts, record sign-off of A and B
     - 2a7f3cd
     - new layouts of all six, sign-off with --record (A, B; grade and B2 stopped or failed)
     - +1.088 / +0.954
     - 0.000
     - +0.086 / +0.087 fast
     - 0
     - 0 (deck and router)
     - 36,258 / 38,834 cells at synthesis
     - ``r32_frame_set.rst``
   * - r33 repair round: buffers beside their pins, record sign-off of B, B1, the grade, B2 and the derivative
     - 342fefd
     - new layouts of B, B1, the grade and B2, sign-off with --record (all PASS but the derivative's power goal)
     - +0.630 / +1.249 / +0.227 / +0.227 / +0.546
     - 0.000
     - +0.087 / +0.071 / +0.084 / +0.084 / +0.079 fast
     - 0
     - 0 (deck and router)
     - 38,834 / 38,878 / 38,762 / 38,747 / 38,747 cells at synthesis
     - ``r33_repair_round.rst``
   * - r34 the derivative's power patch and merged ties, B's antenna bridges; record runs of B and the derivative, release runs of all six
     - 61d2dd5
     - new layouts of B and the derivative, sign-off with --record (both PASS), all six with --release (PASS)
     - +0.630 / +0.542 (B, derivative)
     - 0.000
     - +0.087 / +0.085 fast
     - 0
     - 0 (deck and router)
     - 38,834 / 38,811 cells at synthesis
     - ``r34_compact_power.rst``
   * - r35 static drop of each rail on the final layouts of A, B, B1, the grade and B2
     - 4fee27a
     - final layouts rebuilt to their record runs' DEFs; power and drop checks only
     - not run
     - not run
     - not run
     - .
     - not run
     - .
     - ``r35_drop_per_rail.rst``
