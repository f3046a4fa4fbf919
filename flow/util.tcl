namespace eval flow {}

proc flow::fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc flow::read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters { read_lef $::sram_dir/lef/$master.lef }
}

proc flow::read_timing {corners} {
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    set files [list $::cell_libs($corner)]
    foreach master $::macro_masters { lappend files $::sram_dir/lib/${master}_$::macro_lib_suffix($corner).lib }
    foreach file $files {
      if {[llength $corners] > 1} { read_liberty -corner $corner $file } else { read_liberty $file }
    }
  }
}

proc flow::load {stage} {
  flow::read_physical
  read_db $::flow_dir/$stage/$::design_top.odb
}

proc flow::save {stage} {
  file mkdir $::flow_dir/$stage
  write_db $::flow_dir/$stage/$::design_top.odb
  write_def $::flow_dir/$stage/$::design_top.def
}

# Every pattern of every object query in the constraints must find something, so the queries fail loudly while the SDC is read.
proc flow::checked_query {query args} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      set patterns [concat $patterns $word]
    }
  }
  foreach pattern $patterns {
    if {![llength [::flow::plain_$query {*}$options $pattern]]} { flow::fail "constraint matches nothing: $query $pattern" }
  }
  return [::flow::plain_$query {*}$args]
}

proc flow::read_constraints {sdc} {
  set ::flow_scan_free 1
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow::plain_$query
    interp alias {} ::$query {} ::flow::checked_query $query
  }
  read_sdc $sdc
  foreach query $queries {
    interp alias {} ::$query {}
    rename ::flow::plain_$query ::$query
  }
}

proc flow::check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  # Once port delays have a reference pin, the timer lists inputs that drive nothing (the unread bits of reg_wdata) as endpoints.
  set faults {}
  foreach line $lines {
    set name [string trim $line]
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} continue
    if {[string match "Warning: There are * unconstrained endpoints." $line]} continue
    # Spare flops have their clock tied low by design, so their clock pins are unclocked and their pins constant.
    if {[string match "$::spare_pattern/*" $name]} continue
    if {[string match "Warning: There are * unclocked register/latch pins." $line]} continue
    lappend faults $line
  }
  if {[llength $faults]} { flow::fail "timing setup is not clean, see $report" }
}

proc flow::check_supplies {report} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type ne "POWER" && $type ne "GROUND") || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set vias 0
      foreach swire [[$iterm getNet] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} continue
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          if {[[$via getBottomLayer] getName] ne "Metal4"} continue
          if {[$sbox xMin] < [$pin xMax] && [$sbox xMax] > [$pin xMin] && [$sbox yMin] < [$pin yMax] && [$sbox yMax] > [$pin yMin]} { incr vias }
        }
      }
      if {!$vias} { lappend open "[$inst getName]/[[$iterm getMTerm] getName] (no via to the grid)" }
    }
  }
  set channel [open $report w]
  puts $channel [join $open \n]
  close $channel
  if {[llength $open]} { flow::fail "[llength $open] supply pins are unconnected, see $report" }
  foreach net {VDD VSS} {
    file delete $report.$net
    if {[catch {check_power_grid -net $net -error_file $report.$net} message]} {
      flow::fail "supply net $net is not connected: $message"
    }
    if {[file exists $report.$net] && [file size $report.$net] > 0} { flow::fail "supply net $net has faults, see $report.$net" }
  }
}

# Midway between the early and the late arrival of a rising clk_core edge at a pin.
proc flow::arrival {pin scene {missing fail}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    if {$missing eq "skip"} { return "" }
    flow::fail "no rising clk_core arrival at [get_full_name $pin] ($scene)"
  }
  expr {($early + $late) / 2.0}
}

proc flow::sram_clock_iterms {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $::sram_clock_pins} { lappend found $iterm }
    }
  }
  return $found
}

# Every SRAM clock pin must lead the mean register arrival of clk_core by a lead inside the window at both corners.
proc flow::check_sram_clock {report} {
  set channel [open $report w]
  set faults {}
  foreach scene $::repair_corners {
    set mean [mean_clock_arrival clk_core $scene]
    lassign $::sram_window($scene) least most
    puts $channel [format "%s: mean register arrival %.3f ns, window %.2f to %.2f ns" $scene $mean $least $most]
    foreach iterm [flow::sram_clock_iterms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set lead [expr {$mean - [flow::arrival [get_pins $name] $scene]}]
      set verdict [expr {$lead >= $least && $lead <= $most ? "ok" : "OUT"}]
      puts $channel [format "  %-50s lead %.3f %s" $name $lead $verdict]
      if {$verdict ne "ok"} { lappend faults "$name $scene" }
    }
  }
  close $channel
  if {[llength $faults]} { flow::fail "[llength $faults] SRAM clock pins outside the early window, see $report" }
}

proc flow::report_stage {stage_dir} {
  file mkdir $stage_dir
  set channel [open $stage_dir/summary.rpt w]
  foreach scene $::repair_corners {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    }
    puts $channel [format "%-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f" $scene {*}$figures]
  }
  close $channel
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $stage_dir/setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $stage_dir/hold.rpt
  report_clock_skew -digits 3 > $stage_dir/skew.rpt
  report_clock_latency -digits 3 > $stage_dir/latency.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
  report_design_area > $stage_dir/area.rpt
  flow::report_classes $stage_dir
  foreach file {summary area} {
    set channel [open $stage_dir/$file.rpt]
    puts [read $channel]
    close $channel
  }
}

# The router goes on past overflow, so the congestion report it leaves decides.
proc flow::check_overflow {report} {
  if {![file exists $report]} return
  set channel [open $report]
  set edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$edges} { flow::fail "global route overflows on $edges gcell edges, see $report" }
}

# The core band that holds the spare groups: between the halos of the west and the east macro stack, over the rows'
# height. Returns left, bottom, right and top in microns.
proc flow::spare_band {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set left [$die xMin]
  set right [$die xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $middle} { set left [expr {max($left, [$box xMax])}] } else { set right [expr {min($right, [$box xMin])}] }
  }
  set bottom [$die yMax]
  set top [$die yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }
  list [expr {$left / $dbu + $::macro_halo}] [expr {$bottom / $dbu}] [expr {$right / $dbu - $::macro_halo}] [expr {$top / $dbu}]
}

# SLACK BY CLASS
# Each endpoint below ::slack_class_limit goes to the first class of ::slack_classes whose start and end patterns match
# its pins, else to 'other' by its clock. The worst path of each class is written out in full.
proc flow::report_classes {stage_dir} {
  if {![info exists ::slack_classes]} return
  set limit $::slack_class_limit
  set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
  set names {}
  foreach {name from to} $::slack_classes {
    lappend names $name
    set count($name) 0
    set failing($name) 0
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set found ""
    foreach {name from to} $::slack_classes {
      set hit_from 0
      foreach pattern $from { if {[string match $pattern $start]} { set hit_from 1; break } }
      if {!$hit_from} continue
      foreach pattern $to { if {[string match $pattern $end]} { set found $name; break } }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      if {[catch {get_name [get_property $path endpoint_clock]} clock]} { set clock unclocked }
      set found "other/$clock"
      if {$found ni $names} { lappend names $found; set count($found) 0; set failing($found) 0 }
    }
    incr count($found)
    if {$slack < 0} { incr failing($found) }
    if {![info exists worst($found)]} { set worst($found) [list $slack $start $end] }
  }
  set channel [open $stage_dir/classes.rpt w]
  puts $channel [format "setup slack by class, endpoints below %.2f ns" $limit]
  puts $channel [format "%-26s %8s %8s %9s  %s" class failing near worst "worst path"]
  foreach name $names {
    if {[info exists worst($name)]} {
      lassign $worst($name) slack start end
      puts $channel [format "%-26s %8d %8d %9.3f  %s -> %s" $name $failing($name) $count($name) $slack $start $end]
    } else {
      puts $channel [format "%-26s %8d %8d %9s  none below the limit" $name 0 0 .]
    }
  }
  close $channel
  set channel [open $stage_dir/classes.rpt]
  puts [read $channel]
  close $channel
  set channel [open $stage_dir/classes_paths.rpt w]
  close $channel
  foreach name $names {
    if {![info exists worst($name)]} continue
    lassign $worst($name) slack start end
    set channel [open $stage_dir/classes_paths.rpt a]
    puts $channel "=== $name"
    close $channel
    set from [get_pins -quiet $start]
    if {![llength $from]} { set from [get_ports $start] }
    set to [get_pins -quiet $end]
    if {![llength $to]} { set to [get_ports $end] }
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 3 >> $stage_dir/classes_paths.rpt
  }
}
