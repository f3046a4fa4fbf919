source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
# A trial (FLOW_TRIAL set) runs this stage up to the repaired global routes in a folder of its own and stops there,
# before any antenna repair or detailed route, to judge a floorplan.
set trial [expr {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""}]
set stage_dir $flow_dir/[expr {$trial ? "trial_route" : "route"}]
file mkdir $stage_dir
flow::read_timing $repair_corners
flow::load cts
set ::clock_tree_built 1
flow::read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# SRAM ANTENNA DIODES
# A diode is placed beside each driven SRAM input and beside each gate that an SRAM output drives, because the long
# nets at the macro pins reach their gates only on the upper layers, where the kit's stricter deck counts no diode.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc flow::add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master sram_diode_[incr ::diodes]]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
# With diode_skip_ties set, an SRAM input whose net comes from a tie cell of its own gets no diode, since the tie
# cell's drain stands beside the pin and discharges the net.
proc flow::tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set skip_ties [expr {[info exists diode_skip_ties] && $diode_skip_ties}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$skip_ties && [flow::tie_driven $net]} continue
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isInputSignal]} {
      flow::add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        flow::add_diode $net $x $y
      }
    }
  }
}
puts "SRAM antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# HOOKS
if {[info exists route_hooks]} {
  foreach hook $route_hooks { source $hook }
}

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The strips between the outer macro edges and the die edge hold no cell pins, so Metal2 needs no reserve for pin access there.
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
set die_top [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
set strip [expr {$core_margin_x + $macro_halo}]
set strips [list [list 0 0 $strip $die_top] [list [expr {$die_right - $strip}] 0 $die_right $die_top]]
# With an east gap, its rows hold cells, so only the core margin and the east stack's outer halo are free of pins.
if {$east_gap > 0} {
  set east_edge [expr {$die_right - $strip - $east_gap}]
  set strips [list [lindex $strips 0] [list [expr {$die_right - $core_margin_x}] 0 $die_right $die_top] \
    [list [expr {$east_edge - $macro_halo}] 0 $east_edge $die_top]]
}
foreach region $strips {
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment $edge_strip_adjustment
}
file delete $stage_dir/congestion.rpt $stage_dir/congestion_repaired.rpt
# A trial keeps going past overflow, so that its reports show the timing and the congestion together.
set overflow_flags [expr {$trial ? "-allow_congestion" : ""}]
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt -verbose {*}$overflow_flags
if {!$trial} { flow::check_overflow $stage_dir/congestion.rpt }

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
flow::report_stage $stage_dir/global
repair_design {*}[expr {$repair_cap_margin > 0 ? [list -cap_margin $repair_cap_margin] : {}}]
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion_repaired.rpt -verbose {*}$overflow_flags
if {!$trial} { flow::check_overflow $stage_dir/congestion_repaired.rpt }
estimate_parasitics -global_routing
flow::check_sram_clock $stage_dir/sram_clock.rpt
if {$trial} {
  flow::report_stage $stage_dir
  flow::save trial_route
  flow::check_overflow $stage_dir/congestion.rpt
  flow::check_overflow $stage_dir/congestion_repaired.rpt
  exit
}

# ANTENNAS ON GLOBAL ROUTES
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $stage_dir/antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -or_seed $route_seed -verbose 1

# ANTENNA MARGIN
# The router cures antennas only up to the limit, so the routed nets are repaired again to keep antenna_route_margin
# percent below it, and the changed nets are routed again, before any fill takes the free sites from the diodes.
for {set round 1} {$round <= $antenna_route_rounds} {incr round} {
  set added [repair_antennas $antenna_cell -ratio_margin $antenna_route_margin]
  puts "antenna margin, round $round: $added diodes"
  global_connect
  detailed_route -output_drc $stage_dir/drc_antenna_$round.rpt -or_seed $route_seed -verbose 1
}

# DECAPS AND FILL
# Free row space takes decap cells first, the largest first, and plain fill in the gaps too narrow for one. The router
# then runs again, so that wires next to the decap cells' Metal1 keep the kit's spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $stage_dir/drc_fill.rpt -or_seed $route_seed -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas} { flow::fail "$antennas antenna violations after detailed routing, see $stage_dir/antenna.rpt" }
# The check returns nothing, so its report is counted.
file delete $stage_dir/drc_check.rpt
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
if {![file exists $stage_dir/drc_check.rpt]} { flow::fail "the router's check wrote no report" }
set channel [open $stage_dir/drc_check.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router markers: $markers"
if {$markers} { flow::fail "$markers router markers, see $stage_dir/drc_check.rpt" }

# CHECKS
flow::check_supplies $stage_dir/supplies.rpt
estimate_parasitics -global_routing
flow::report_stage $stage_dir
flow::save route
