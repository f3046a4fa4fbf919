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
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_cts -out_file $stage_dir/cts.rpt
set ::clock_tree_built 1
flow::read_constraints $func_sdc
estimate_parasitics -placement

# EARLY SRAM BRANCHES
# Macros whose clock pins lie within one channel share a buffer placed in that channel.
set groups {}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  set key ""
  foreach {name members} $groups {
    lassign [lindex $members 0] other_x other_y
    if {abs($other_x - $x) < 200 * $dbu && abs($other_y - $y) < 120 * $dbu} { set key $name; break }
  }
  if {$key eq ""} { set key [lindex [split [$inst getName] .] 0]_[expr {[llength $groups] / 2}] }
  dict lappend groups $key [list $x $y $iterm]
}

# Candidates are the nets of the clk_core tree reached through buffers only, so above every gate and without inversion.
# Each group's buffer is tried on the nearest of those that arrive a little before the aim, in each size.
set ::sram_buffers {}
proc flow::tap_sram_groups {groups report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tree {}
  set front [list [$block findNet clk_core]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set driver [$net getFirstOutput]
      set loads [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}]
      lappend tree [list $net $driver $loads]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        if {$inst in [dict values $::sram_buffers]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }

  set mean_slow [mean_clock_arrival clk_core slow]
  set mean_fast [mean_clock_arrival clk_core fast]
  set target [expr {$mean_slow - $::sram_early_ns}]
  set report [open $report_file w]
  puts $report [format "mean register arrival %.3f ns slow, %.3f ns fast, %d tree nets above the gates" $mean_slow $mean_fast [llength $tree]]
  foreach {group members} $groups {
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set center_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    # A lone macro with its pins down gets its buffer one and a half halos below the pin edge.
    set center_y [expr {$low == $high ? $low - 1.5 * $::macro_halo * $dbu : ($low + $high) / 2.0}]
    set location [list [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]]
    set names [lmap member $members { set iterm [lindex $member 2]; string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]

    set ranked {}
    foreach entry $tree {
      lassign $entry net driver loads
      if {$driver eq "NULL" || $loads >= $::cts_cluster_size} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {hypot($x - $center_x, $y - $center_y) / $dbu}]
      if {$distance > $::sram_tap_reach} continue
      set time [flow::arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow skip]
      if {$time eq "" || $time > $target || $time < $target - 0.7} continue
      lappend ranked [list $distance $net $time]
    }
    if {![llength $ranked]} { flow::fail "no tree net within $::sram_tap_reach um of the SRAM clock pins of $group arrives in time" }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 $::sram_tap_tries-1]

    if {![dict exists $::sram_buffers $group]} {
      foreach member $members { [lindex $member 2] connect [lindex $ranked 0 1] }
      set buffer [insert_buffer -buffer_cell $::sram_clock_buffer -load_pins [get_pins $names] -location $location \
        -buffer_name sram_clock_$group -net_name sram_clock_$group]
      dict set ::sram_buffers $group [$block findInst [get_full_name $buffer]]
    }
    set buffer [dict get $::sram_buffers $group]
    $buffer setDoNotTouch 0

    set best ""
    foreach candidate $ranked {
      lassign $candidate distance net time
      foreach cell $::sram_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set leads {}
        foreach scene {slow fast} mean [list $mean_slow $mean_fast] {
          set times [lmap name $names { expr {$mean - [flow::arrival [get_pins $name] $scene]} }]
          lappend leads [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
        }
        lassign $leads slow_low slow_high fast_low fast_high
        set inside [expr {$slow_low >= [lindex $::sram_window(slow) 0] + $::sram_guard(slow) && $slow_high <= [lindex $::sram_window(slow) 1] - $::sram_guard(slow) &&
                          $fast_low >= [lindex $::sram_window(fast) 0] + $::sram_guard(fast) && $fast_high <= [lindex $::sram_window(fast) 1] - $::sram_guard(fast)}]
        set miss [expr {abs(($slow_low + $slow_high) / 2 - $::sram_early_ns - $::sram_guard(slow)) + ($inside ? 0 : 10)}]
        puts $report [format "  try %-28s %-13s %6.1f um, driver %.3f ns: lead slow %.3f fast %.3f" [$net getName] $cell $distance $time $slow_low $fast_low]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $leads $cell] }
      }
    }
    lassign $best miss net leads cell
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setDoNotTouch 1
    set line [format "%-20s %-13s tap %-28s lead slow %.3f..%.3f fast %.3f..%.3f" $group $cell [$net getName] {*}$leads]
    puts $line
    puts $report "$line  [join $names { }]"
  }
  close $report
  estimate_parasitics -placement
}
flow::tap_sram_groups $groups $stage_dir/sram_clock.rpt

# REPAIR
repair_design
repair_timing -setup -setup_margin $post_cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Repair moves and sizes the tree above the taps, so they are chosen again and hold is repaired once more.
estimate_parasitics -placement
flow::tap_sram_groups $groups $stage_dir/sram_clock_repaired.rpt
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
