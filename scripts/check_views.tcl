set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set tolerance $::env(VIEW_TOLERANCE_NS)
set design_top ikebana_rpe
set faults 0

proc fault {message} {
  puts "FAULT: $message"
  incr ::faults
}

# WRAPPER
# A top with the same ports instantiates the block, as the SoC will.
set channel [open $views_dir/$design_top.v]
set netlist [read $channel]
close $channel
set header [string range $netlist [string first "module $design_top" $netlist] [string first ";" $netlist [string first "module $design_top" $netlist]]]
set ports {}
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist] {
  lappend ports $name
  lappend declarations "  $direction $range$name;"
  set port_direction($name) $direction
}
if {[llength $ports] < 10} { fault "only [llength $ports] ports read from $design_top.v" }
set wrapper $views_dir/check_top_${corner}_$mode.v
set channel [open $wrapper w]
puts $channel "module view_top ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design_top block ([join [lmap port $ports { string cat ".$port" "($port)" }] {, }]);"
puts $channel "endmodule"
close $channel

# LOAD
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $views_dir/$design_top.lef
read_liberty $views_dir/${design_top}_${corner}_$mode.lib
read_verilog $wrapper
link_design view_top

# PINS OF THE THREE VIEWS
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} { fault "the abstract defines no macro $design_top" }
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend lef_pins [$mterm getName]
}
foreach pin $lef_pins {
  if {[regexp {^(\w+)\[} $pin -> bus]} { set is_bus($bus) 1 }
}
set liberty_pins {}
foreach pin [get_lib_pins */$design_top/*] {
  if {![info exists is_bus([get_name $pin])]} { lappend liberty_pins [get_name $pin] }
}
set netlist_pins [lmap pin [get_pins block/*] { string range [get_full_name $pin] 6 end }]
foreach {first first_name second second_name} [list $lef_pins abstract $liberty_pins Liberty $netlist_pins netlist $lef_pins abstract] {
  foreach pin $first {
    if {$pin ni $second} { fault "pin $pin is in the $first_name but not in the $second_name" }
  }
}
puts "pins: [llength $lef_pins] in the abstract, [llength $liberty_pins] in the model, [llength $netlist_pins] on the instance"

# PORT PATHS ON THE MODEL
# The block's own timing gave each sample port's slack with a delay of 1 ns from the clock at the port.
# The speed grade runs clk_core at the period that its constraints take from RPE_CORE_PERIOD_NS.
set core_period 8.695
if {[info exists ::env(RPE_CORE_PERIOD_NS)] && $::env(RPE_CORE_PERIOD_NS) ne ""} { set core_period $::env(RPE_CORE_PERIOD_NS) }
set periods(func) [list clk_core $core_period clk_reg 20.0]
set periods(shift) {clk_core 40.0 clk_reg 40.0}
foreach {clock period} $periods($mode) { create_clock -name $clock -period $period [get_ports $clock] }
# The model's arcs hold the block's clock tree, so the clocks are propagated from the ports as in the SoC.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]
set_load 0.020 [all_outputs]

# The SoC applies its on-chip variation to the model's delay arcs, as the block's constraints do to its cells.
# The check arcs already hold the block's derated paths and take none.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set channel [open $views_dir/port_paths_${corner}_$mode.txt]
set samples [split [string trim [read $channel]] \n]
close $channel
if {![llength $samples]} { fault "the block's port paths are missing" }
set compared 0
foreach sample $samples {
  lassign $sample port clock delay block_slack
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 1.0 -clock $clock $object
    set path [list -from $object]
  } else {
    set_output_delay 1.0 -clock $clock $object
    set path [list -to $object]
  }
  with_output_to_variable text [list report_checks {*}$path -path_delay $delay -format end -digits 4]
  set slacks [lmap {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set slack }]
  if {![llength $slacks]} {
    fault "$port $delay: no path on the model, $block_slack ns in the block"
    continue
  }
  set model_slack [tcl::mathfunc::min {*}$slacks]
  set difference [expr {$model_slack - $block_slack}]
  puts [format "%-14s %s  block %8.4f  model %8.4f  difference %+.4f" $port $delay $block_slack $model_slack $difference]
  if {abs($difference) > $tolerance} { fault "$port $delay: model slack $model_slack differs from the block's $block_slack by more than $tolerance ns" }
  incr compared
}

if {$faults} {
  puts "VIEWS FAIL: $faults faults ($corner, $mode)"
  exit 1
}
puts "VIEWS PASS: $corner $mode, $compared port paths within $tolerance ns of the block's timing"
