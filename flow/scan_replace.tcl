source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
flow::load floorplan

# SCAN FLOPS
# The tool has no scan insertion, and swapMaster refuses masters with more pins, so each flop is rebuilt on its scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $scan_enable_port] getNet]
set replaced 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match sg13g2_sdf* $master_name] && $master_name ni $scan_exempt_masters} {
      lappend left "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SCE] connect $enable
  incr replaced
}
puts "scan flops: $replaced replaced"
foreach entry $left { puts "not scanned: $entry" }
if {[llength $left]} { flow::fail "[llength $left] sequential cells have no scan twin" }

flow::save scan_replace
