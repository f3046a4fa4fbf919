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
  check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} { flow::fail "timing setup is not clean, see $report" }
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
    if {[catch {check_power_grid -net $net -error_file $report.$net} message]} {
      flow::fail "supply net $net is not connected: $message"
    }
    if {[file exists $report.$net] && [file size $report.$net] > 0} { flow::fail "supply net $net has faults, see $report.$net" }
  }
}
