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

# DENSITY CAPS
# Partial blockages from placement_caps (x1 y1 x2 y2 in um, and the highest density in percent) steer global
# placement alone, so they are removed again before the stage is saved.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set caps {}
if {[info exists placement_caps]} {
  foreach cap $placement_caps {
    lassign $cap x1 y1 x2 y2 density
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $density
    lappend caps $blockage
  }
}
puts "density caps: [llength $caps]"

# Scan inputs stay open until stitching, so the check for unconstrained endpoints waits for that stage.
set routability_flags [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability_flags -density $place_density
foreach blockage $caps { odb::dbBlockage_destroy $blockage }
flow::save global_place
