# SPEED GRADE OF REVISION B1 AT 135 MHZ
# The grade runs B1's function with clk_core at 7.407 ns in revision A's floorplan. Its make include passes the core
# period from the design file to every stage, and the constraints read it there; the period is repeated here so that
# a change of it reruns every stage.
set core_period_ns 7.407
if {![info exists ::env(RPE_CORE_PERIOD_NS)] || $::env(RPE_CORE_PERIOD_NS) != $core_period_ns} {
  puts "FLOW-FAIL: the speed grade's stages need RPE_CORE_PERIOD_NS = $core_period_ns"
  exit 1
}

# ROUTING
# Revision B's reserves: three more horizontal tracks at the mouth of channel G01 and one more Metal3 track in
# channel RB (flow/settings_revb.tcl).
set layer_adjustments {Metal1 0.5 Metal2 0.45 Metal3 0.4 Metal4 0.15 Metal5 0.05}

# REPAIR
# The grade's routed loads stay under the limits without the margin for A's SRAM output, and its buffers overflowed
# one gcell edge of the grade's repaired global routes.
set repair_cap_margin 0

# REPAIR ROUND
# The grade's first sign-off found one setup miss of 0.018 ns at the slow corner, from prop_tready through remap26678
# (nor3_2), which drives 100 fF with a slew of 1.0 ns, and a slew of 0.629 ns against 0.595 ns at an SRAM address
# pin driven from 40 um away. The repair round on the routed layout (flow/eco_repair.tcl) buffers both. The rows of
# channel T01 under the column bank's pins are full of its tie cells and diodes, and with every other cell held the
# address buffer was legalized 360 um from its pin, below the west stack, which cost the path 1.6 ns. Its neighbours
# within 20 um may move to make room.
set eco_pin_buffers {{u_tile_store.u_column_bank.u_sram/A_ADDR[5]} sg13g2_buf_4}
set eco_net_buffers {remap26678/Y sg13g2_buf_8}
set eco_move_radius 20

# SLACK BY CLASS
# The classes of the speed grade's plan (doc/speed_grade.rst), reported at every stage (flow::report_classes).
set slack_class_limit 2.0
set slack_classes {
  pair_path          {u_assoc.queue_score*}  {u_scorer.bin_pair*}
  queue_to_estimate  {u_assoc.queue_score*}  {u_scorer.estimate*}
  association_loop   {*}                     {u_assoc.window_* u_assoc.current_run* u_assoc.previous_* u_assoc.current_here* u_assoc.g_queue*}
  running_record     {*}                     {u_region_merge.running_record*}
  sram_read          {*u_sram/*}             {*}
  sram_input         {*}                     {*u_sram/*}
  prop_tready        {prop_tready}           {*}
}
