source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/pdn
file mkdir $stage_dir
flow::load scan_replace

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and Metal5 straps run parallel, so the rails are tied straight to the TopMetal1 straps.
# A stack as wide as the strap closed Metal2 and Metal4 under it at every rail, and global routing overflowed where a
# strap crosses the mouth of a macro channel, so the stacks are kept to two cuts across.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $strap_top_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# MACRO GRID
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo $macro_halo -starts_with POWER
add_pdn_stripe -grid macro_grid -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

flow::check_supplies $stage_dir/supplies.rpt
flow::save pdn
