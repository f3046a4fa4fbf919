r03 Region merge on leftmost-column labels
==========================================

Run r01 put 22,400 of the engine's 49,991 cells in the region merge, about
17,000 of them in two label rows of 128 labels whose every entry was
compared and replaced on each union of two regions.

The region merge of commit d8487f0 names a region by its tile row's half of
the region table and its leftmost tile column in that row. One label row,
held as a shift register, carries the previous tile row and takes the
current one, and 128 root pointers in flops resolve the labels of the
previous row. The survivor of a union is the region with the smaller
leftmost column, so one pointer step reaches the root. The running region's
record stays in flops and is written back when the row leaves it, so the
table takes at most one write a cycle.

=====================================  ===========  ===========
figure                                 r01          r03
=====================================  ===========  ===========
region merge cells (unit synthesis)    22,362       7,386
region merge registers                 3,613        2,998
engine cells, ASSOC_LANES 1            47,377       31,759
engine cells, ASSOC_LANES 2            49,991       35,176
engine cells, ASSOC_LANES 3            51,104       36,364
cell area, ASSOC_LANES 2 (um2)         852,218      686,146
bench proposal_latency_cycles          201          376
=====================================  ===========  ===========

The latency grew because the sending walks step one column a cycle. A
frame's last tile row takes about three passes of 128 cycles, and the worst
tile row of the workload run needs 376 cycles against the 512 of the
requirement.

One lane is now nearest the plan of 30,500 cells (31,759), but it needs
about 2,046 cycles for the densest row pair, twice the row time, so it
cannot sustain the worst row. ASSOC_LANES stays at 2 (35,176 cells, 15%
over the plan), the smallest value that sustains every row.

Checks run on the new merge: the unit testbench of the first merge (63 runs)
and 45 more runs of nested arches, mixed-class arches, dense blobs and
full-width combs, all passing, and the twelve bench runs. The one-step root
rule rests on an argument and a simulation assertion, not on a proof.
