source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/global_place
file mkdir $stage_dir
flow::read_timing $place_corners
flow::load spares
flow::read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ASSOCIATION REGION
# Padding keeps the association cells sparse, so that revision B grows there without moving anything else.
set assoc_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $assoc_pattern [$inst getName]]} { lappend assoc_cells [$inst getName] }
}
puts "association cells padded: [llength $assoc_cells]"
if {[llength $assoc_cells]} {
  set_placement_padding -instances [get_cells $assoc_cells] -left $assoc_padding -right $assoc_padding
}

# TIE CELLS
# With tie_separation set, each constant input gets a tie cell of its own, placed with it, in place of the buffer tree
# from one tie cell that every later repair builds again, so that no cells are added once the routes are planned.
if {[info exists tie_separation]} {
  foreach port {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
    repair_tie_fanout -separation $tie_separation $port
  }
}

# Scan inputs stay open until stitching, so the check for unconstrained endpoints waits for that stage.
global_placement -timing_driven -density $place_density
flow::save global_place
