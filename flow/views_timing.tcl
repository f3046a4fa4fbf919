source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc constraints/$design_top.$mode.sdc

# One corner is loaded per session, since with several the fast model takes the slow clock-to-output delays.
flow::read_timing $corner
flow::load final
read_spef $views_dir/${design_top}_$corner.spef
set ::clock_tree_built 1

# MODE CONSTRAINTS
# The SoC reads the block's constraints as written here, with every query resolved.
if {$::env(VIEW_WRITE_SDC)} {
  read_sdc $sdc
  write_sdc -digits 4 $views_dir/$design_top.$mode.sdc
  exit
}

# TIMING MODEL
# The driving cell is left out, because the model would add its delay to every arc.
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set model_sdc $views_dir/model_$corner.$mode.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] \n]
close $channel
read_sdc $model_sdc
write_timing_model -library_name ${design_top}_${corner}_$mode $views_dir/${design_top}_${corner}_$mode.lib

# PORT PATHS
# Each sample port gets a delay of 1 ns from its clock at the port, so that the same path can be timed on the model.
set samples $::env(VIEW_SAMPLES_$mode)
set report [open $views_dir/port_paths_${corner}_$mode.txt w]
foreach {port clock} $samples {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    unset_input_delay -clock clk_core $object
    unset_input_delay -clock clk_reg $object
    set_input_delay 1.0 -clock $clock $object
    set from [list -from $object]
  } else {
    unset_output_delay -clock clk_core $object
    unset_output_delay -clock clk_reg $object
    set_output_delay 1.0 -clock $clock $object
    set from [list -to $object]
  }
  foreach delay {max min} {
    with_output_to_variable text [list report_checks {*}$from -path_delay $delay -format end -digits 4]
    set slacks [lmap {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set slack }]
    if {![llength $slacks]} { flow::fail "no $delay path at $port in the block's timing" }
    set slack [tcl::mathfunc::min {*}$slacks]
    puts $report "$port $clock $delay $slack"
  }
}
close $report
