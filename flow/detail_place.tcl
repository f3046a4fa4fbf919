source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/detail_place
file mkdir $stage_dir
flow::read_timing $place_corners
flow::load scan_stitch
flow::read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# PORT BUFFERS
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# CHECKS
global_connect
flow::check_supplies $stage_dir/supplies.rpt
flow::check_constrained $stage_dir/check_setup.rpt
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $stage_dir/wns.rpt
report_tns -digits 3 > $stage_dir/tns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $stage_dir/setup.rpt
report_design_area > $stage_dir/area.rpt
flow::report_classes $stage_dir
report_worst_slack -max -digits 3
report_tns -digits 3
flow::save detail_place
