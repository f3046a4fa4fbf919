# DESIGN
set design_top ikebana_rpe
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set cell_libs(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_lib_suffix(slow) slow_1p08V_125C
set macro_lib_suffix(fast) fast_1p32V_m55C
set func_sdc constraints/ikebana_rpe.func.sdc
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp}
set signal_layers Metal1-Metal5
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# FLOORPLAN
set die_width 2321.2                    ;# rounded down to whole sites
set die_height 1658.0                   ;# rounded down to whole rows
set core_margin_x 10.08                 ;# 21 sites
set core_margin_y 11.34                 ;# 3 rows
set site_width 0.48
set row_height 3.78
set notch_width 732.8
set notch_height 525.2
set macro_halo 10.0
set channel_keepout 0.0                 ;# beyond the halo along each pin edge; the derived widths need none
set back_gap 10.0                       ;# between back-to-back macros
set east_gap 0.0                        ;# between the east stack's halo and the core edge
set row_min_width 20.0
set utilization_max 0.52                ;# revision A aims at 0.48 at freeze, revision B reaches about 0.52
set channel_width(CS) 57.8
set channel_width(RB) 91.82
set channel_width(T01) 57.8
set channel_width(T2) 28.9
set channel_width(G01) 57.8
set channel_width(G23) 57.8
set channel_width(F) 57.8

# Groups by master and owning unit; banks are taken in the order of their names.
set macro_groups {
  CS {RM_IHPSG13_2P_512x32_c2_bm_bist *u_column_tracker*}
  RB {RM_IHPSG13_1P_512x64_c2_bm_bist *u_run_buffer*}
  T  {RM_IHPSG13_2P_256x32_c2_bm_bist *u_tile_store*}
  G  {RM_IHPSG13_2P_256x32_c2_bm_bist *u_region_merge*}
  F  {RM_IHPSG13_2P_256x32_c2_bm_bist *u_proposal_out*}
}

# Stacks from north to south: group, bank, orientation, and the channel below a macro whose pins face down.
set west_stack {
  CS 1 R0 CS
  CS 0 MX -
  RB 1 R0 RB
  RB 0 MX -
  T 0 R0 T01
  T 1 MX -
  T 2 R0 T2
}
set east_stack {
  G 0 R0 G01
  G 1 MX -
  G 2 R0 G23
  G 3 MX -
  F 0 R0 F
  F 1 MX -
}

# Pins: interface, edge, anchor (a channel, or a share of the edge), and the ports.
set pin_groups {
  pixel    left   {channel CS} {pix_valid pix_ready pix_data[*] pix_sof pix_eol}
  proposal right  {channel F}  {prop_tvalid prop_tready prop_tdata[*] prop_tlast}
  register bottom {share 0.36 0.62} {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] reg_irq}
  clock    bottom {share 0.63 0.66} {clk_core clk_reg rst_core_n rst_reg_n}
  scan     bottom {share 0.67 0.72} {scan_en scan_mode scan_in[*] scan_out[*]}
}
set pin_hor_layers {Metal3 Metal5}
set pin_ver_layers {Metal2}

# POWER GRID
set rail_width 0.44
set strap5_width 2.2                    ;# over the macros only
set strap5_pitch 40.0
set strap5_offset 12.0                  ;# from the macro edge, so a VDD strap crosses VDD! in R0 and MX
set strap_top_width 4.0
set strap_top_pitch 75.6
set strap_top_offset 20.0
set rail_via_columns 2

# SCAN
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_exempt_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}   ;# clock gates, opened by scan_en in the RTL
set scan_chains {
  clk_core {0 1 2 3 4 5 6}
  clk_reg  {7}
}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band_height 60.0               ;# serpentine bands for ordering by location
# First stages of synchronizers, which must never end a chain, matched on names without escapes.
set scan_sync_first_stage {{*.stage\[0\]*}}

# SPARE CELLS
# A group holds what a small compare and gate need in a metal-only change: NAND2, NOR2 and inverters for gating and
# polarity, AND2 and OR2, a MUX2 to select or hold a value, an XOR2 for a bit of a compare, and one scan flop for a new
# state bit (kept out of the chains, clock tied low). The grid covers the core band between the two macro stacks.
set spare_mix {
  nand2 sg13g2_nand2_1 2
  nor2  sg13g2_nor2_1  2
  inv   sg13g2_inv_1   2
  and2  sg13g2_and2_1  1
  or2   sg13g2_or2_1   1
  mux2  sg13g2_mux2_1  1
  xor2  sg13g2_xor2_1  1
  flop  sg13g2_sdfrbpq_1 1
}
set spare_columns 5
set spare_rows 10
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8                  ;# Liberty's fanout limit
set spare_pattern spare_g*
set spare_mouth_depth 40.0             ;# into the band from a channel between two macros

# PLACEMENT
set place_density 0.56
set assoc_pattern *u_assoc*
set assoc_padding 2                     ;# sites each side, for revision B
set place_corners {slow}
set setup_margin 0.0
# The rows between region table bank 0 and the notch reach the channel below that bank only around its ends, where
# the 20 um strip at the east edge cannot carry the region merge's read data and records. Global placement leaves
# them empty (x from the bank's halo to the core edge, y from the bank's halo to the notch).
set placement_caps {{1587.44 1054.2 2311.1 1132.8 0}}

# CLOCK TREE
set repair_corners {slow fast}
set cts_cluster_size 8                  ;# Liberty's fanout limit, clock nets included
set cts_max_skew 0.15
set sram_clock_pins {A_CLK B_CLK}
set sram_root_cell sg13g2_buf_16
set register_delay_cell sg13g2_buf_4
set register_delay_limit 8
set sram_early_ns 0.75                  ;# slow corner, ahead of the mean register arrival
set sram_window(slow) {0.73 1.8}        ;# lead at each SRAM clock pin
set sram_window(fast) {0.29 1.8}
set sram_guard(slow) 0.1                ;# kept inside the window, since routed wires shift the lead
set sram_guard(fast) 0.04
set hold_margin 0.1
set post_cts_setup_margin 0.1

# ROUTING
set antenna_cell sg13g2_antennanp
set layer_adjustments {Metal1 0.5 Metal2 0.45 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set edge_strip_adjustment 0.1
set grt_setup_margin 0.05
set repair_cap_margin 10                ;# percent; an SRAM output's load on A's detailed routes came 0.3 fF over its 64 fF
set antenna_margin 30                   ;# percent under the limits, on global routes
set antenna_route_margin 10             ;# percent under the limits, on detailed routes: ratio 180 where the limit is 200
set antenna_route_rounds 3
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]  ;# widest first: a gap of four sites or more takes decaps
set route_seed 0

# REVISION
if {[info exists ::env(FLOW_SETTINGS_EXTRA)] && $::env(FLOW_SETTINGS_EXTRA) ne ""} {
  source $::env(FLOW_SETTINGS_EXTRA)
}
