source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/final
file mkdir $stage_dir
flow::read_timing $repair_corners
# The final files come from the route stage, or from the repair round after it (flow/eco_repair.tcl).
flow::load [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "route"}]
set ::clock_tree_built 1
flow::read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# FINAL FILES
# Extraction drops the router's patches, so the layout and the netlist are written first.
flow::save final
write_verilog $stage_dir/$design_top.v

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
flow::check_sram_clock $stage_dir/sram_clock.rpt
flow::report_stage $stage_dir
