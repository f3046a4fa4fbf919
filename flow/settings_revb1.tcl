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

# REPAIR ROUND
# B1's first sign-off of this layout found reg_wdata[4] reaching two gates beside its buffer: placement's timing repair
# had moved the port's loads off the buffer that the port buffering gave it. Its SRAM output loads on that run's slow
# parasitics had one over 90% of the 64 fF limit, the tile store reserved bank's A_DOUT[22] (58.67 fF; the next is
# 53.40). The repair round on the routed layout (flow/eco_repair.tcl) buffers the port and that output, as in B.
set eco_port_buffers {reg_wdata[4] sg13g2_buf_2}
set eco_net_buffers {{u_tile_store.u_reserved_bank.u_sram/A_DOUT[22]} sg13g2_buf_2}
set eco_move_radius 40
