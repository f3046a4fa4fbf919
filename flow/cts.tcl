source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/cts
file mkdir $stage_dir
flow::read_timing $repair_corners
flow::load detail_place
flow::read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The SRAM clock pins are taken off clk_core, so that the tree is balanced on the registers alone.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core"} { flow::fail "[$inst getName]/[[$iterm getMTerm] getName] is not on clk_core" }
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins detached: [llength $sram_pins]"

# TREE
set cts_flags [expr {[info exists cts_apply_ndr] ? [list -apply_ndr $cts_apply_ndr] : {}}]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew {*}$cts_flags
report_cts -out_file $stage_dir/cts.rpt

# EARLY SRAM TREE
# No net of the register tree near the SRAMs arrives early enough, so the SRAM pins get a tree of their own from a buffer
# beside the clock port, and the register tree's root is delayed until every SRAM pin leads by the early clock.
set port_box [[$block findBTerm clk_core] getBBox]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_root_cell] sram_clock_root]
$sram_root setLocation [$port_box xMin] [expr {[$port_box yMax] + round(4 * $row_height * $dbu)}]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect [$block findNet clk_core]
set sram_net [odb::dbNet_create $block sram_clock]
[$sram_root findITerm X] connect $sram_net
foreach iterm $sram_pins { $iterm connect $sram_net }
detailed_placement
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew {*}$cts_flags
report_cts -out_file $stage_dir/cts_sram.rpt
set ::clock_tree_built 1
flow::read_constraints $func_sdc

# The SRAM tree is kept as built, since repair would otherwise resize it against the register tree.
set front [list $sram_net]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set inst [$iterm getInst]
      $inst setDoNotTouch 1
      foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] } }
    }
  }
  set front $next
}
$sram_root setDoNotTouch 1

proc flow::sram_leads {} {
  set leads {}
  foreach scene $::repair_corners {
    set mean [mean_clock_arrival clk_core $scene]
    set times [lmap iterm [flow::sram_clock_iterms] {
      expr {$mean - [flow::arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene]}
    }]
    lappend leads [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
  }
  return $leads
}

# Delay buffers go in front of the register tree's root buffer, beside the port, until both corners reach their aim.
proc flow::delay_register_tree {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file a]
  for {set added 0} {1} {incr added} {
    estimate_parasitics -placement
    lassign [flow::sram_leads] slow_low slow_high fast_low fast_high
    puts $report [format "register delay buffers %d: lead slow %.3f..%.3f fast %.3f..%.3f" $::register_delays $slow_low $slow_high $fast_low $fast_high]
    if {$slow_low >= $::sram_early_ns + $::sram_guard(slow) && $fast_low >= [lindex $::sram_window(fast) 0] + $::sram_guard(fast)} break
    if {$added == $::register_delay_limit} { close $report; flow::fail "the SRAM clock pins still lead by only $slow_low ns after $added delay buffers" }
    lassign [[$::register_root getInst] getLocation] x y
    set name [[$::register_root getInst] getName]/[[$::register_root getMTerm] getName]
    set buffer [insert_buffer -buffer_cell $::register_delay_cell -load_pins [get_pins $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name register_clock_delay_[incr ::register_delays] -net_name register_clock_delayed_$::register_delays]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  }
  if {$slow_high > [lindex $::sram_window(slow) 1] - $::sram_guard(slow) || $fast_high > [lindex $::sram_window(fast) 1] - $::sram_guard(fast)} {
    close $report
    flow::fail "the SRAM clock pins lead by up to $slow_high ns at slow and $fast_high ns at fast"
  }
  close $report
}
set register_delays 0
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $sram_root} { set register_root $iterm }
}
file delete $stage_dir/sram_clock.rpt
flow::delay_register_tree $stage_dir/sram_clock.rpt
detailed_placement
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $post_cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Repair resizes the register tree, so its delay is checked again and hold is repaired once more.
flow::delay_register_tree $stage_dir/sram_clock.rpt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
flow::check_sram_clock $stage_dir/sram_clock_final.rpt
flow::check_supplies $stage_dir/supplies.rpt
flow::check_constrained $stage_dir/check_setup.rpt
flow::report_stage $stage_dir
flow::save cts
