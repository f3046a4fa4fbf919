# COMPACT DERIVATIVE OF REVISION B2 AT 135 MHZ
set core_period_ns 7.407
if {![info exists ::env(RPE_CORE_PERIOD_NS)] || $::env(RPE_CORE_PERIOD_NS) != $core_period_ns} {
  puts "FLOW-FAIL: the compact derivative's stages need RPE_CORE_PERIOD_NS = $core_period_ns"
  exit 1
}

# OUTLINE
set die_width 2041.92                   ;# 4,212 sites and two margins: 3,149,130 um2 with the height below
set die_height 1542.24                  ;# 402 rows and two margins
set notch_width 0.0                     ;# a plain rectangle
set notch_height 0.0
set utilization_max 0.66                ;# scan-inserted netlist over the placeable core; about 0.63 expected
set east_gap 40.0                       ;# rows for the vertical nets between the northeast corner and the east channels

# PINS
# Same sides and order as revision A. The band runs from x = 814.16 to 1,268.72 um (0.399 to 0.621 of the width),
# so the south shares are taken inside it.
set pin_groups {
  pixel    left   {channel CS} {pix_valid pix_ready pix_data[*] pix_sof pix_eol}
  proposal right  {channel F}  {prop_tvalid prop_tready prop_tdata[*] prop_tlast}
  register bottom {share 0.41 0.54} {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] reg_irq}
  clock    bottom {share 0.55 0.57} {clk_core clk_reg rst_core_n rst_reg_n}
  scan     bottom {share 0.58 0.61} {scan_en scan_mode scan_in[*] scan_out[*]}
}

# SPARE CELLS
# Three columns of ten over the band and four columns of three over the northeast corner. The outer band columns stand
# 76 um inside the band, clear of the 40 um channel mouths.
set spare_columns 3
set spare_rows 10
set spare_northeast {4 3}
set spare_distance_max 125.0

# PLACEMENT
# B's logic is in, so the association needs no room to grow.
set assoc_padding 0
# Each constant input first gets a tie cell at its pin, and repair then merges ties that lie close together. Ties
# that each kept one load filled 5.8% of the placeable core, and the band's fullest bin rose over its ceiling.
set tie_separation 0
set place_density 0.68
set placement_caps {}                   ;# no notch

# CLOCK TREE
# With the input stage's set copies in, the mid-level clock nets at double spacing took the last tracks of two gcells
# (one in the band, one at the east end of channel G01). Only the root nets keep the tree's non-default rule.
set cts_apply_ndr root_only

# REPAIR
# The derivative's routed loads stay under the limits without the margin for A's SRAM output, and its buffers
# overflowed one gcell edge of the repaired global routes.
set repair_cap_margin 0

# ROUTING
# The grade's reserves (flow/settings_revb1_135.tcl). Repair on the global routes keeps the 0.17 ns by which the
# grade's own extraction read its worst path optimistic against sign-off.
set layer_adjustments {Metal1 0.5 Metal2 0.45 Metal3 0.4 Metal4 0.15 Metal5 0.05}
set grt_setup_margin 0.2
set diode_skip_ties 1                   ;# each tied SRAM input has its own tie cell beside it
set spare_tie_via_only 1
set route_hooks {tools/spare_ties.tcl}

# SLACK BY CLASS
# The grade's classes and the classes of the derivative's placement plan (doc/compact.rst), reported at every stage.
set slack_class_limit 2.0
set slack_classes {
  table_read_enable  {u_region_merge.s3_*}   {*u_table_bank*/A_MEN *u_table_bank*/A_REN *u_table_bank*/A_ADDR*}
  tile_read_vote     {*u_tile_store*}        {u_region_merge.s3_vote*}
  pair_path          {u_assoc.queue_score*}  {u_scorer.bin_pair*}
  queue_to_estimate  {u_assoc.queue_score*}  {u_scorer.estimate*}
  association_loop   {*}                     {u_assoc.window_* u_assoc.current_run* u_assoc.previous_* u_assoc.current_here* u_assoc.g_queue*}
  running_record     {*}                     {u_region_merge.running_record*}
  sram_read          {*u_sram/*}             {*}
  sram_input         {*}                     {*u_sram/*}
  prop_tready        {prop_tready}           {*}
}
