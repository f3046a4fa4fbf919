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

# CELLS BEFORE
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# BUFFERS
# The misses of the configuration's sign-off are cured one by one: a buffer before each pin in eco_pin_buffers (a
# macro input whose slew came over its limit) and after each driver pin in eco_net_buffers (a weak driver or a macro
# output with too long a net). A macro pin's buffer is placed on the side of the macro that its pins face. Global
# repair on the routed layout's global routes was tried and is not used: its timing there was far from sign-off's,
# and it downsized cells of paths that then failed.
remove_fillers
global_route -start_incremental
proc flow::pin_side_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  set offset 0.0
  if {[[$inst getMaster] isBlock]} {
    set offset [expr {[$inst getOrient] in {MX R180} ? 12.0 : -12.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $offset}]
}
foreach {pin cell} [expr {[info exists eco_pin_buffers] ? $eco_pin_buffers : {}}] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} { flow::fail "no pin $pin" }
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [flow::pin_side_location $iterm] \
    -buffer_name eco_pin_buffer]
  puts "eco repair: $cell [get_full_name $buffer] before $pin"
}
# A buffer after each input port in eco_port_buffers whose net reaches logic beside its buffer, placed at the port.
foreach {port cell} [expr {[info exists eco_port_buffers] ? $eco_port_buffers : {}}] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { flow::fail "no input port $port" }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} { flow::fail "input port $port has no placed pin" }
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_port_buffer]
  puts "eco repair: $cell [get_full_name $buffer] after port $port"
}
foreach {pin cell} [expr {[info exists eco_net_buffers] ? $eco_net_buffers : {}}] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { flow::fail "no driver pin $pin" }
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets [[$iterm getNet] getName]] \
    -location [flow::pin_side_location $iterm] -buffer_name eco_net_buffer]
  puts "eco repair: $cell [get_full_name $buffer] after $pin"
}

# LEGALIZATION
# Only new and resized cells may move, and the placed cells within eco_move_radius (um) of a new cell's place, so
# that a buffer meant for a full row, such as the tie cells and diodes under a macro's pins, finds room beside its pin
# by shifting its neighbours. Every new cell must end within eco_max_displacement (um) of the place it was given: a
# buffer legalized far from its pin adds a long wire in place of the slew it cures. Where the rows are full, a few
# neighbours leave for the nearest free rows; each one moved more than 50 um is listed, and the sign-off judges them.
set move_radius [expr {[info exists eco_move_radius] ? $eco_move_radius : 0.0}]
set max_displacement [expr {[info exists eco_max_displacement] ? $eco_max_displacement : 50.0}]
set changed {}
set targets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    lappend targets [$inst getLocation]
  }
}
set radius [expr {round($move_radius * $dbu)}]
set locked {}
set free {}
foreach inst [$block getInsts] {
  if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} { continue }
  set near 0
  if {$radius > 0 && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    foreach target $targets {
      lassign $target tx ty
      if {abs($x - $tx) <= $radius && abs($y - $ty) <= $radius} { set near 1; break }
    }
  }
  if {$near} {
    dict set free [$inst getName] [$inst getLocation]
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco repair: [llength $changed] cells new or resized, [dict size $free] cells free to move within $move_radius um"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $changed target $targets {
  lassign [$inst getLocation] x y
  lassign $target tx ty
  set distance [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]
  puts [format "eco repair: %s %s placed %.1f um from its place" [$inst getName] [[$inst getMaster] getName] $distance]
  if {$distance > $max_displacement} {
    flow::fail [format "%s placed %.1f um from its place, more than %.1f um" [$inst getName] $distance $max_displacement]
  }
}
set moved 0
set farthest {}
set farthest_distance 0.0
dict for {name location} $free {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} {
    lappend changed $inst
    incr moved
    lassign [$inst getLocation] x y
    lassign $location fx fy
    set distance [expr {(abs($x - $fx) + abs($y - $fy)) / double($dbu)}]
    if {$distance > 50.0} { puts [format "eco repair: neighbour %s %s moved %.1f um" $name [[$inst getMaster] getName] $distance] }
    if {$distance > $farthest_distance} { set farthest_distance $distance; set farthest $name }
  }
}
puts [format "eco repair: %d neighbouring cells moved, the farthest %s by %.1f um" $moved $farthest $farthest_distance]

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

# ANTENNA MARGIN
# The new routes of the round lose the route stage's margin on some gates, and the rows there have no room for a
# diode, so eco_antenna_bridges repairs them with metal bridges alone.
if {[info exists eco_antenna_bridges] && $eco_antenna_bridges} {
  repair_antennas $antenna_cell -ratio_margin $antenna_route_margin -jumper_only
  detailed_route -output_drc $stage_dir/drc_antenna.rpt -or_seed $route_seed -verbose 1
}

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
estimate_parasitics -global_routing
flow::report_stage $stage_dir
flow::save eco_repair
