source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/route
file mkdir $stage_dir
flow::read_timing $repair_corners
flow::read_physical
read_db $::env(ECO1_START)
set ::clock_tree_built 1
flow::read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# CHANGE LIST
# Revision B1 is built from spare gates of release 1.1 only, on the nets of B's routed netlist, which keep their names
# from one build to the next. Each gate is {name spare {pin signal ...}}; a signal is a net of B or the output of an
# earlier gate, whose net is eco1_NAME. The pair bound lies in the five groups around the displacement and width logic
# at the scorer's input (g16 at its centre, g21 north, g11 south, g17 east beside the width multiplexer, g15 west beside
# the pair net's loads). The latest displacement bits, d[9] to d[12], enter the last four gates in g15. The VERSION
# decode lies in g00 beside the address buffers and g01 beside the read data register.
set pair_gates {
  e0    spare_g16_xor2_0  {A _22893_ B _22896_}
  lt1   spare_g16_nor2_0  {A e0 B _20432_}
  e1    spare_g21_xor2_0  {A _22899_ B _22897_}
  s1a0  spare_g21_nor2_0  {A e1 B _20429_}
  s1a1  spare_g21_nand2_0 {A e1 B _20429_}
  lt2   spare_g21_mux2_0  {S lt1 A0 s1a0 A1 s1a1}
  s2t   spare_g21_and2_0  {A _22954_ B _20424_}
  s2u   spare_g21_or2_0   {A _22954_ B _20424_}
  s2nz  spare_g21_inv_1   {A lt2}
  s2m   spare_g21_nand2_1 {A s2nz B s2u}
  s2v   spare_g21_inv_0   {A s2m}
  lt3   spare_g21_nor2_1  {A s2t B s2v}
  s3a0  spare_g11_and2_0  {A _22951_ B _20419_}
  s3a1  spare_g11_or2_0   {A _22951_ B _20419_}
  lt4   spare_g11_mux2_0  {S lt3 A0 s3a0 A1 s3a1}
  s4t   spare_g11_nor2_0  {A _22950_ B _20510_}
  s4u   spare_g11_nand2_0 {A _22950_ B _20510_}
  s4nz  spare_g11_inv_1   {A lt4}
  s4m   spare_g11_nand2_1 {A s4nz B s4u}
  s4v   spare_g11_inv_0   {A s4m}
  lt5   spare_g11_nor2_1  {A s4t B s4v}
  s5a0  spare_g17_and2_0  {A _22957_ B _20414_}
  s5a1  spare_g17_or2_0   {A _22957_ B _20414_}
  lt6   spare_g16_mux2_0  {S lt5 A0 s5a0 A1 s5a1}
  a     spare_g16_and2_0  {A _22949_ B _22948_}
  d678  spare_g16_nand2_0 {A a B _22959_}
  zd    spare_g16_inv_0   {A d678}
  b1    spare_g16_or2_0   {A _20403_ B _20519_}
  c1    spare_g17_nor2_0  {A _20456_ B _20489_}
  c2    spare_g17_nor2_1  {A _20467_ B _20481_}
  k2    spare_g17_nand2_0 {A c1 B c2}
  zw    spare_g16_nor2_1  {A b1 B k2}
  r0    spare_g16_nand2_1 {A zd B zw}
  r     spare_g15_or2_0   {A lt6 B r0}
  q1    spare_g15_nand2_0 {A _22945_ B _22963_}
  q2    spare_g15_nand2_1 {A _22947_ B _22946_}
  xn    spare_g15_nor2_0  {A q2 B r}
  x     spare_g15_inv_0   {A xn}
  u     spare_g15_mux2_0  {S q1 A0 x A1 q1}
  pair  spare_g15_and2_0  {A _22984_ B u}
}
set version_gates {
  v1    spare_g00_nor2_0  {A net13564 B net13562}
  v2    spare_g00_and2_0  {A net13565 B net13563}
  v3    spare_g00_nand2_0 {A v1 B v2}
  v4    spare_g01_nand2_0 {A _05964_ B _06088_}
  v5    spare_g01_nor2_0  {A v3 B v4}
  rdata spare_g01_or2_0   {A _06089_ B v5}
}

# Loads of B's nets that move to a gate's output: {instance pin net-in-B gate}.
set moved_loads {
  _50713_                           B_N _22984_ pair
  _50717_                           B   _22984_ pair
  {u_regs.reg_rdata[0]$_DFF_PP0_}   D   _06089_ rdata
}

# REWIRING
# Spare inputs leave their tie nets, gate outputs get nets of their own, and moved loads leave B's net for a gate's
# output. Every net that gains or loses a pin is listed, so that its wires can be routed again.
set touched {}
proc net_of {signal} {
  set net [[ord::get_db_block] findNet $signal]
  if {$net eq "NULL"} { set net [[ord::get_db_block] findNet eco1_$signal] }
  if {$net eq "NULL"} { flow::fail "no net $signal or eco1_$signal" }
  return $net
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}
proc take_pin {inst_name pin net} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { flow::fail "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { flow::fail "no pin $inst_name/$pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend ::touched [$net getName]
  return $old
}

set used 0
foreach {name spare inputs} [concat $pair_gates $version_gates] {
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} { flow::fail "no spare $spare" }
  if {![string match spare_g* $spare]} { flow::fail "$spare is not a spare cell" }
  $inst setDoNotTouch 0
  set output [odb::dbNet_create $block eco1_$name]
  if {$output eq "NULL"} { flow::fail "net eco1_$name exists already" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} { flow::fail "output [$iterm getName] of $spare is not open" }
      $iterm connect $output
    }
  }
  foreach {pin signal} $inputs {
    set old [take_pin $spare $pin [net_of $signal]]
    if {$old eq "NULL" || ![string match spare_g*_tie_* [driver_of $old]]} { flow::fail "$spare/$pin was not tied low by a spare tie cell" }
  }
  incr used
}
foreach {inst_name pin net_name gate} $moved_loads {
  set old [take_pin $inst_name $pin [net_of $gate]]
  if {$old eq "NULL" || [$old getName] ne $net_name} { flow::fail "$inst_name/$pin was not on $net_name" }
}
set touched [lsort -unique $touched]
puts "spare gates used: $used, nets touched: [llength $touched]"
set channel [open $stage_dir/used_spares.txt w]
foreach {name spare inputs} [concat $pair_gates $version_gates] { puts $channel $spare }
close $channel

# SPARE INPUTS LEFT
# Every input of a spare cell must still be driven, by its tie cell or by the change.
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { flow::fail "spare input [$inst getName]/[[$iterm getMTerm] getName] floats" }
  }
}

# INCREMENTAL ROUTING
# Only the touched nets lose their wires; the router keeps every other net's wires unless it must move them to make
# room. Fill, decaps and every cell stay where they are, so no base layer changes.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { flow::fail "touched net $name is gone" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -or_seed $route_seed -verbose 1

# CHECKS
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas} { flow::fail "$antennas antenna violations after the change, see $stage_dir/antenna.rpt" }
file delete $stage_dir/drc_check.rpt
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
if {![file exists $stage_dir/drc_check.rpt]} { flow::fail "the router's check wrote no report" }
set channel [open $stage_dir/drc_check.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router markers: $markers"
if {$markers} { flow::fail "$markers router markers, see $stage_dir/drc_check.rpt" }
set channel [open $stage_dir/touched.txt w]
puts $channel [join $touched \n]
close $channel
flow::check_supplies $stage_dir/supplies.rpt
estimate_parasitics -global_routing
flow::report_stage $stage_dir
flow::save route
