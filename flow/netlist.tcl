source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/netlist
file mkdir $stage_dir
flow::load detail_place
write_verilog $stage_dir/$design_top.v
