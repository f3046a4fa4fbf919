# ROUTING
# Revision B needs three more horizontal tracks at the mouth of channel G01, where a TopMetal1 strap's via stacks
# cross it. Metal5 holds no cell pin, so its reserve for pin access is lowered. With the spare cells in, the same
# happens in channel RB, where the strap at x = 741.6 um crosses it: one or two gcell edges there overflowed by one
# track on Metal3, so Metal3 keeps a reserve of 0.4 in place of 0.5.
set layer_adjustments {Metal1 0.5 Metal2 0.45 Metal3 0.4 Metal4 0.15 Metal5 0.05}

# CLOCK TREE
# The strip between the west stack and the die edge carries the tile store's nets between the channel below bank T2
# and channel T01, and with B's cells the mid-level clock nets there no longer fit at double spacing. Only the root
# nets keep the tree's non-default rule.
set cts_apply_ndr root_only

# REPAIR
# B's routed loads stay under the limits without the margin for A's SRAM output, and its buffers overflowed B's global
# routes at the west strip.
set repair_cap_margin 0

# REPAIR ROUND
# B's first sign-off found, at the slow corner, a slew of 2.64 ns against 2.507 ns on the 330 um net from _29787_
# (a22oi_1 in channel G01) to _29788_ in channel G23, and a load of 64.67 fF against 64 fF on an SRAM output. The
# repair round on the routed layout (flow/eco_repair.tcl) buffers both nets after their drivers. With every other cell
# held, the buffer after _29787_ was legalized 183 um from its driver and the one after A_DOUT[19] 245 um from the pin,
# at the east end of channel T01, whose rows are full of tie cells and diodes. With the cells within 20 um free to
# move, the second still went 245 um; with those within 40 um, each buffer lies within 6 um of its place. That layout's
# first check at sign-off found a load of 66.67 fF against 64 fF on region table bank 1's A_DOUT[9], whose 276 um net
# runs 200 um west and 70 um south to its loads beside the east stack, and with a buffer after that pin, 65.19 fF on
# bank 0's A_DOUT[10]. The SRAM outputs' loads shift by a few fF whenever nets are routed again, so every SRAM output
# whose load on the sign-off's slow parasitics of that layout was over 90% of the limit (57.6 fF) gets a buffer: bank
# 0's A_DOUT[10] (65.2 fF) and the low proposal bank's A_DOUT[30] (59.0) and A_DOUT[22] (58.5); the next is 57.2.
set eco_net_buffers {_29787_/Y sg13g2_buf_4 {u_tile_store.u_reserved_bank.u_sram/A_DOUT[19]} sg13g2_buf_2
  {u_region_merge.u_table_bank1.u_sram/A_DOUT[9]} sg13g2_buf_2 {u_region_merge.u_table_bank0.u_sram/A_DOUT[10]} sg13g2_buf_2
  {u_proposal_out.u_bank_low.u_sram/A_DOUT[30]} sg13g2_buf_2 {u_proposal_out.u_bank_low.u_sram/A_DOUT[22]} sg13g2_buf_2}
# With three more buffers, bank 0's was legalized 159 um from its pin with the cells within 40 um or 80 um free to move,
# and 4 um from it with those within 120 um.
set eco_move_radius 120
# The round routes some 900 nets again, and u_region_merge.write_record[41] reached 189.7 at _30548_/B against 180 at
# 90% of the limit, in rows with no free site for a diode within 170 um.
set eco_antenna_bridges 1
