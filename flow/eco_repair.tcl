source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/eco_repair
file mkdir $stage_dir
flow::read_timing $repair_corners
flow::load route
set ::clock_tree_built 1
flow::read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FUNCTIONAL MODE
# The scan ports are left free in the flow so that shift paths get hold repair. This round repairs setup and slew in
# the functional mode that sign-off times, so the test ports are held at 0 here.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# CELLS BEFORE
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR ON GLOBAL ROUTES
# The routed layout is timed on its global routes with margins that cover sign-off's extraction at the slow corner
# (its RC is the nominal times 1.12).
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
flow::report_stage $stage_dir/before
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

# MACRO INPUTS
# A pin in eco_pin_buffers gets a buffer of its own 5 um below it in the channel, for a slew that sizing alone left
# over the macro's limit at sign-off.
if {[info exists eco_pin_buffers]} {
  foreach pin $eco_pin_buffers {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { flow::fail "no pin $pin" }
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $eco_pin_buffer_cell -load_pins [get_pins $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 5.0}]] -buffer_name eco_pin_buffer]
    puts "eco repair: buffer [get_full_name $buffer] before $pin"
  }
}

# LEGALIZATION
# Only new and resized cells may move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco repair: [llength $changed] cells new or resized"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# INCREMENTAL ROUTING
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco repair: [llength $touched] nets routed again"
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
flow::check_overflow $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -or_seed $route_seed -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $stage_dir/drc_fill.rpt -or_seed $route_seed -verbose 1

# CHECKS
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas} { flow::fail "$antennas antenna violations after the repair, see $stage_dir/antenna.rpt" }
file delete $stage_dir/drc_check.rpt
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
if {![file exists $stage_dir/drc_check.rpt]} { flow::fail "the router's check wrote no report" }
set channel [open $stage_dir/drc_check.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router markers: $markers"
if {$markers} { flow::fail "$markers router markers, see $stage_dir/drc_check.rpt" }
flow::check_supplies $stage_dir/supplies.rpt
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
flow::report_stage $stage_dir
flow::save eco_repair
