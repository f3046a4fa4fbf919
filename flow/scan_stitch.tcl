source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/scan_stitch
file mkdir $stage_dir
flow::read_timing $place_corners
flow::load global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DOMAINS
# Each scan flop belongs to the clock port that its clock pin traces back to, through buffers, inverters and clock gates.
set scan_masters [dict values $scan_flop_map]
foreach domain [dict keys $scan_chains] { set members($domain) {} }
# Spare flops stay out of the chains.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match $spare_pattern [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set domain ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { set domain [[lindex $ports 0] getName]; break }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} break
    set source [$driver getInst]
    set inputs {}
    foreach iterm [$source getITerms] { if {[$iterm isInputSignal]} { lappend inputs $iterm } }
    set clock_input [$source findITerm CLK]
    if {$clock_input eq "NULL"} {
      if {[llength $inputs] != 1} break
      set clock_input [lindex $inputs 0]
    }
    set net [$clock_input getNet]
  }
  if {![info exists members($domain)]} { flow::fail "scan flop [$inst getName] is clocked from '$domain', which has no chain" }
  set location [$inst getLocation]
  lappend members($domain) [list [$inst getName] [lindex $location 0] [lindex $location 1]]
}

# ORDER AND CHAINS
# Flops are taken in serpentine bands across the die, and each chain takes a run of consecutive flops.
set band [expr {round($scan_band_height * $dbu)}]
set report [open $stage_dir/chains.txt w]
foreach {domain chain_numbers} $scan_chains {
  set ordered {}
  foreach entry $members($domain) {
    lassign $entry name x y
    set row [expr {$y / $band}]
    lappend ordered [list $name [expr {$row % 2 ? -$x : $x}] $row]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 2 $ordered]
  set total [llength $ordered]
  set count [llength $chain_numbers]
  set start 0
  foreach number $chain_numbers index [lsearch -all $chain_numbers *] {
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set chain [lmap entry [lrange $ordered $start [expr {$start + $length - 1}]] { lindex $entry 0 }]
    incr start $length
    for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
      set tail [lindex $chain end]
      set first_stage 0
      foreach pattern $scan_sync_first_stage { if {[string match $pattern [string map {\\ {}} $tail]]} { set first_stage 1 } }
      if {!$first_stage} break
      set chain [linsert [lrange $chain 0 end-1] end-1 $tail]
    }
    set chains($number) $chain
    puts $report "chain $number $domain [llength $chain] [join $chain { }]"
    puts "scan chain $number on $domain: [llength $chain] flops"
  }
}
close $report

# STITCHING
foreach number [lsort -integer [array names chains]] {
  set chain $chains($number)
  set input [$block findBTerm "$scan_in_port\[$number\]"]
  set output [$block findBTerm "$scan_out_port\[$number\]"]
  if {$input eq "NULL" || $output eq "NULL"} { flow::fail "scan ports of chain $number are missing" }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$number\]"]
    $input connect $net
  }
  foreach name $chain {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_q"]
      $q connect $net
    }
  }
  # The port was tied low in the RTL; its tie buffer goes once the chain drives it.
  set tied [$output getNet]
  $output disconnect
  $output connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
}

# CHECKS
foreach {domain chain_numbers} $scan_chains {
  set lengths [lmap number $chain_numbers { llength $chains($number) }]
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { flow::fail "chains on $domain are unbalanced: $lengths" }
}
foreach number [array names chains] {
  foreach pattern $scan_sync_first_stage {
    if {[string match $pattern [string map {\\ {}} [lindex $chains($number) end]]]} { flow::fail "chain $number ends on [lindex $chains($number) end]" }
  }
}
flow::read_constraints $func_sdc
flow::check_constrained $stage_dir/check_setup.rpt

flow::save scan_stitch
