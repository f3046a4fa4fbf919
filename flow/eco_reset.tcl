source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/route
file mkdir $stage_dir
flow::read_timing $repair_corners
flow::read_physical
read_db $::env(ECO_START)
set ::clock_tree_built 1
flow::read_constraints $func_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# CHANGES
# reset: the held set's reload waits for the register reset (the released layouts of commit 2506bad). version: VERSION
# reads 2 (B2).
set changes $::env(ECO_CHANGES)
set prefix $::env(ECO_PREFIX)
foreach change $changes {
  if {$change ni {reset version}} { flow::fail "unknown change $change" }
}

# QUERIES
proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { flow::fail "no instance $name" }
  return $inst
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { flow::fail "[$inst getName]/$pin has no net" }
  return [$iterm getNet]
}
proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# HELD SET CLOCK GATE AND REGISTER RESET
# held_load is the gate's enable. The AND takes its reset input from the net that clears the sender's state flops,
# so that it falls with the clear that sends the state to LOAD. Where that net already has the limits' fanout of 8,
# the AND takes the input net of its buffer, or of the buffers above, which falls earlier.
if {"reset" in $changes} {
  set held_gate [inst_named u_config_cdc.u_held_gate.u_gate]
  if {[[$held_gate getMaster] getName] ne "sg13g2_slgcp_1"} { flow::fail "u_config_cdc.u_held_gate.u_gate is not a clock gate" }
  set held_load [pin_net $held_gate GATE]
  set state_flops {}
  foreach inst [$block getInsts] {
    if {[string match {u_config_cdc.state\\\[*} [$inst getName]]} { lappend state_flops $inst }
  }
  if {[llength $state_flops] != 3} { flow::fail "found [llength $state_flops] state flops of u_config_cdc, where the sender has 3" }
  set reset_nets [lsort -unique [lmap inst $state_flops { [pin_net $inst RESET_B] getName }]]
  if {[llength $reset_nets] != 1} { flow::fail "the sender's state flops are cleared by several nets: $reset_nets" }
  set reset_net [lindex $reset_nets 0]
  proc net_loads {net} {
    llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]
  }
  set fanout_limit 8
  set net [$block findNet $reset_net]
  while {[net_loads $net] >= $fanout_limit} {
    set drivers [lsearch -all -inline [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""} }] ?*]
    if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[[lindex $drivers 0] getMaster] getName]]} {
      flow::fail "[$net getName] has [net_loads $net] loads and is not driven by a buffer"
    }
    set upstream [pin_net [lindex $drivers 0] A]
    puts "register reset [$net getName] drives [net_loads $net] loads, so the AND looks at its buffer's input [$upstream getName]"
    set net $upstream
  }
  set reset_net [$net getName]
  puts "held set clock gate [$held_gate getName] at [location $held_gate], enable [$held_load getName], register reset $reset_net"
}

# VERSION READ LOGIC
# The read data flops of bits 0 and 1, and the address bits after their input buffers.
if {"version" in $changes} {
  set rdata0 [inst_named {u_regs.reg_rdata\[0\]$_DFF_PP0_}]
  set rdata1 [inst_named {u_regs.reg_rdata\[1\]$_DFF_PP0_}]
  set rdata0_d [pin_net $rdata0 D]
  set rdata1_d [pin_net $rdata1 D]
  set address_buffers {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set port [$block findBTerm "reg_addr\[$bit\]"]
    if {$port eq "NULL"} { flow::fail "no port reg_addr\[$bit\]" }
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} { flow::fail "reg_addr\[$bit\] has [llength $loads] loads, where its input buffer is the only one" }
    set buffer [[lindex $loads 0] getInst]
    set address($bit) [[pin_net $buffer X] getName]
    lappend address_buffers $buffer
  }
  puts "read data D nets [$rdata0_d getName] and [$rdata1_d getName], address [lmap bit {7 6 5 4 3 2 1 0} { set address($bit) }]"
}

# SPARE GATES
# A spare is free while every input is on its group's tie net. The nearest free spare of a type to a point is taken.
set taken {}
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_g*_tie_net_* [$net getName]]} { return 0 }
  }
  return 1
}
proc nearest_spare {type x y} {
  set best ""
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "spare_g*_${type}_*" $name] || $name in $::taken || ![free_spare $inst]} continue
    lassign [location $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { flow::fail "no free spare $type" }
  lappend ::taken $best
  return $best
}
proc centre {insts} {
  set xs [lmap inst $insts { lindex [location $inst] 0 }]
  set ys [lmap inst $insts { lindex [location $inst] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# CHANGE LIST
# Each gate is {name type anchor {pin signal ...}}; a signal is a net of the start layout or an earlier gate's output,
# whose net is PREFIXNAME. The address 0x0A is decoded beside the address buffers, and the read data of bits 0 and 1 is
# changed beside their flops: bit 1 takes bit 0's read value at 0x0A, where it reads 0, and bit 0 reads 0 there.
set gates {}
set moved_loads {}
if {"reset" in $changes} {
  set anchor(gate) [location $held_gate]
  lappend gates held_load and2 gate [list A [$held_load getName] B $reset_net]
  lappend moved_loads [$held_gate getName] GATE [$held_load getName] held_load
}
if {"version" in $changes} {
  set anchor(address) [centre $address_buffers]
  set anchor(rdata) [centre [list $rdata0 $rdata1]]
  lappend gates \
    upper_low     nor2  address [list A $address(7) B $address(6)] \
    middle_low    nor2  address [list A $address(5) B $address(4)] \
    even_high     or2   address [list A $address(2) B $address(0)] \
    even_low      inv   address [list A even_high] \
    odd_high      and2  address [list A $address(3) B $address(1)] \
    upper_miss    nand2 address [list A upper_low B middle_low] \
    lower_miss    nand2 address [list A odd_high B even_low] \
    version       nor2  rdata   [list A upper_miss B lower_miss] \
    not_version   or2   rdata   [list A upper_miss B lower_miss] \
    rdata1        mux2  rdata   [list S version A0 [$rdata1_d getName] A1 [$rdata0_d getName]] \
    rdata0        and2  rdata   [list A [$rdata0_d getName] B not_version]
  lappend moved_loads \
    [$rdata1 getName]    D    [$rdata1_d getName]  rdata1 \
    [$rdata0 getName]    D    [$rdata0_d getName]  rdata0
}

# REWIRING
# Spare inputs leave their tie nets, gate outputs get nets of their own, and moved loads leave their net for a gate's
# output. Every net that gains or loses a pin is listed, so that only these lose their wires.
set touched {}
proc net_of {signal} {
  set net [[ord::get_db_block] findNet $::prefix$signal]
  if {$net eq "NULL"} { set net [[ord::get_db_block] findNet $signal] }
  if {$net eq "NULL"} { flow::fail "no net $signal or $::prefix$signal" }
  return $net
}
proc take_pin {inst_name pin net} {
  set iterm [[inst_named $inst_name] findITerm $pin]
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

# Spares that an earlier change of the start layout uses stay on the list, so that the floorplan check allows them.
set channel [open $stage_dir/used_spares.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && ![free_spare $inst]} { puts $channel [$inst getName] }
}
foreach {name type where inputs} $gates {
  set spare [nearest_spare $type {*}$anchor($where)]
  set inst [inst_named $spare]
  $inst setDoNotTouch 0
  set output [odb::dbNet_create $block $prefix$name]
  if {$output eq "NULL"} { flow::fail "net $prefix$name exists already" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} { flow::fail "output [$iterm getName] of $spare is not open" }
      $iterm connect $output
    }
  }
  foreach {pin signal} $inputs {
    set old [take_pin $spare $pin [net_of $signal]]
    if {$old eq "NULL" || ![string match spare_g*_tie_net_* [$old getName]]} { flow::fail "$spare/$pin was not tied low" }
  }
  puts $channel $spare
  puts [format "%-12s %-18s at %s" $name $spare [location $inst]]
}
close $channel
foreach {inst_name pin net_name gate} $moved_loads {
  set old [take_pin $inst_name $pin [net_of $gate]]
  if {$old eq "NULL" || [$old getName] ne $net_name} { flow::fail "$inst_name/$pin was not on $net_name" }
}
set touched [lsort -unique $touched]
puts "spare gates used: [llength $taken], nets touched: [llength $touched]"

# SPARE INPUTS LEFT
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { flow::fail "spare input [$inst getName]/[[$iterm getMTerm] getName] floats" }
  }
}

# INCREMENTAL ROUTING
# Only the touched nets lose their wires. They are routed on Metal2 to Metal5, so that a spare pin is reached by a via on
# its own shape and Metal1 keeps its drawing; the router may move other nets' wires where it needs the room.
set_routing_layers -signal Metal2-Metal5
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
detailed_route -output_drc $stage_dir/drc.rpt -or_seed $route_seed -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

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
set_routing_layers -signal $signal_layers
flow::check_supplies $stage_dir/supplies.rpt
estimate_parasitics -global_routing
flow::report_stage $stage_dir
flow::save route
