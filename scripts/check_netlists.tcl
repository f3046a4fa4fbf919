source flow/settings.tcl
source flow/util.tcl
set views_dir $::env(VIEWS_DIR)
set netlist $::env(VIEW_NETLIST)

# Each netlist links against the kit's views alone, as the SoC will read it.
flow::read_timing slow
flow::read_physical
read_verilog $views_dir/$netlist
link_design $design_top

set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set physical 0
foreach master [split [string trim [read [open $views_dir/physical_masters.txt]]] \n] {
  if {[dict exists $counts $master]} { incr physical [dict get $counts $master] }
}
set summary "$netlist: [llength [$block getInsts]] instances, $physical physical-only, [llength [$block getBTerms]] ports"

# MODE CONSTRAINTS
# The written constraints must read back onto the netlist with the slow parasitics, as in the SoC's flat timing.
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
  read_spef $views_dir/${design_top}_slow.spef
  read_sdc $views_dir/$::env(VIEW_SDC)
  foreach delay {max min} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 3]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack($delay)]} {
      puts "NETLIST FAIL: no worst $delay slack after reading $::env(VIEW_SDC)"
      exit 1
    }
  }
  append summary ", $::env(VIEW_SDC) read back, worst setup slack $slack(max) ns, worst hold slack $slack(min) ns"
}
if {[string match *.phys.v $netlist] != ($physical > 0)} {
  puts "NETLIST FAIL: $summary"
  exit 1
}
puts "NETLIST PASS: $summary"
