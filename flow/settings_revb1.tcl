# REVISION B1
# B1 takes B's settings, repeated here so that a change of either reruns only its own stages.
set layer_adjustments {Metal1 0.5 Metal2 0.45 Metal3 0.4 Metal4 0.15 Metal5 0.05}
set cts_apply_ndr root_only
set repair_cap_margin 0

# PLACEMENT
# In B1's first layout 53 cells of the proposal output stage, whose banks face channel F, were placed at the east end
# of channel G23, which is shorter in wire length but is reached from channel F only along the 20 um strip at the east
# edge. The strip overflowed on 40 gcell edges. The east third of channel G23 is capped at 30% during global placement,
# beside the cap over the rows above region table bank 0.
set placement_caps {{1587.44 1054.2 2311.1 1132.8 0} {2000.0 503.6 2311.1 563.2 30}}
