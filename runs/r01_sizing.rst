r01 Sizing of the association lanes
====================================

The full revision A RTL of commit a49ae2b was synthesized at the slow corner
for each allowed value of ASSOC_LANES, and the run measured the worst row with the
bench's dense run (rows of 1,024 and 1,023 runs of 4 pixels, offset by 2
pixels from row to row, source never idle).

===========  ===========  ================  ===========================
ASSOC_LANES  cells        cell area (um2)   worst row (cycles)
===========  ===========  ================  ===========================
1            47,377       822,548           about 2,046 (misses 1,024)
2            49,991       852,218           1,024
3            51,104       861,779           1,024
===========  ===========  ================  ===========================

Cell counts include the 13 macros. Cell area excludes them (1,467,904 um2).
The worst rows for one and three lanes come from the association unit's own
testbench, which feeds the same pattern as run tokens. Two lanes were
measured in the project bench's dense run (1,024 cycles on every row).

Every setting is far above the planned 30,500 cells. The value nearest in
size is one lane, and it cannot sustain the worst row, so it would break the
throughput requirement for a saving of 2,600 cells (5%). ASSOC_LANES is
set to 2, the smallest value that sustains every row.

Where the cells go, from the unit synthesis runs:

* rpe_region_merge, about 22,400 cells, of which the two label rows of 128
  labels each, with their relabelling comparators and multiplexers, take
  about 17,000.
* rpe_assoc, about 9,700 cells with two lanes, of which the 64-entry backlog
  FIFO takes more than half. The association unit's own testbench saw a peak
  backlog of one run over 95 dense rows.
* rpe_tile_store 4,700, rpe_scorer 2,600, rpe_run_coder 2,500,
  rpe_column_tracker 2,400, rpe_pixel_in 1,700 and rpe_proposal_out 1,400.

The cell count is an open item. The two candidates are a union-find that
chases parents through the region table in place of the relabelling label
rows, and a backlog FIFO sized to the measured backlog.
