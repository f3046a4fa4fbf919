# Order of the register reset and held_load at the held set's clock gate of revision B2, at the slow and fast corners
source flow/settings.tcl
set def $::env(ORDER_DEF)
set out $::env(ORDER_OUT)
set corners {slow fast}

proc fail {message} {
  puts "ORDER-FAIL: $message"
  exit 1
}

proc read_design {corner} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters { read_lef $::sram_dir/lef/$master.lef }
  set files [list $::cell_libs($corner)]
  foreach master $::macro_masters { lappend files $::sram_dir/lib/${master}_$::macro_lib_suffix($corner).lib }
  foreach file $files {
    if {![file exists $file]} { fail "missing Liberty $file" }
    read_liberty $file
  }
  if {![file exists $::def]} { fail "missing layout $::def" }
  read_def $::def
}

# Earliest and latest arrival of one edge after rst_reg_n falls, from report_arrival's line of the reset event.
proc reset_arrival {pin edge} {
  set ::arrival_pin $pin
  with_output_to_variable text { report_arrival -digits 4 $::arrival_pin }
  if {![regexp {\(reset_event \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_min rise_max fall_min fall_max]} {
    fail "no arrival of the reset event at [get_full_name $pin]: $text"
  }
  set times [expr {$edge eq "rise" ? [list $rise_min $rise_max] : [list $fall_min $fall_max]}]
  foreach time $times {
    if {![string is double -strict $time]} { fail "the reset event reaches [get_full_name $pin] with no $edge time: $text" }
  }
  return $times
}

# Arrival at the clock gate's enable of the latest fall through the AND's reset input, or of the earliest rise through
# its held_load input, so that the AND's own arcs count too.
proc gate_arrival {delay edge pin} {
  set ::path_args [list -path_delay $delay -from [get_ports rst_reg_n] -${edge}_through $pin -to [get_pins u_config_cdc.u_held_gate.u_gate/GATE]]
  with_output_to_variable text { report_checks {*}$::path_args -format full -digits 4 }
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} { fail "no $delay path from rst_reg_n through [get_full_name $pin] to the clock gate: $text" }
  return $arrival
}

# The AND at the clock gate's enable, and its input on the net that clears the sender's state flops
proc find_objects {} {
  set block [ord::get_db_block]
  set gate [$block findInst u_config_cdc.u_held_gate.u_gate]
  if {$gate eq "NULL"} { fail "no held set clock gate" }
  set enable [[$gate findITerm GATE] getNet]
  set and ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} { set and [$iterm getInst] }
  }
  if {$and eq "" || ![string match sg13g2_and2* [[$and getMaster] getName]]} { fail "the held set clock gate's enable is not driven by an AND" }
  set reset_nets {}
  foreach inst [$block getInsts] {
    if {[string match {u_config_cdc.state\\\[*} [$inst getName]]} { lappend reset_nets [[$inst findITerm RESET_B] getNet] }
  }
  if {[llength $reset_nets] != 3 || [llength [lsort -unique $reset_nets]] != 1} { fail "the sender's three state flops are not cleared by one net" }
  set state_reset [lindex $reset_nets 0]

  # The AND is on the state flops' reset net, or on the input of a buffer that drives it through buffers alone.
  set candidates [list $state_reset]
  set net $state_reset
  while {$net ne "NULL"} {
    set upstream "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set upstream [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$upstream ne "NULL"} { lappend candidates $upstream }
    set net $upstream
  }
  set ::reset_net ""
  set ::reset_pin ""
  set ::load_pin ""
  foreach pin {A B} {
    set net [[$and findITerm $pin] getNet]
    if {$net in $candidates} { set ::reset_net $net; set ::reset_pin $pin } else { set ::load_pin $pin }
  }
  if {$::reset_pin eq "" || $::load_pin eq ""} {
    fail "no input of [$and getName] is on the register reset net [$state_reset getName] or a buffer input above it"
  }
  set ::and_name [$and getName]
}

# ONE CORNER
if {[info exists ::env(ORDER_CORNER)]} {
  set corner $::env(ORDER_CORNER)
  read_design $corner
  set ::clock_tree_built 1
  read_sdc $func_sdc
  if {[info exists ::env(ORDER_PARASITICS)]} {
    set spef $::env(ORDER_PARASITICS)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
    if {![file exists $spef]} { fail "missing parasitics $spef" }
    read_spef $spef
  } else {
    read_spef $out/layout.spef
  }
  set block [ord::get_db_block]

  find_objects

  # Load of the new pin on the register reset net, timed with the constraints as written
  set driver_pin ""
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  if {$driver_pin eq ""} { fail "the register reset net [$reset_net getName] has no driver" }
  with_output_to_variable slews { report_slews [get_pins $::and_name/$::reset_pin] }
  if {![regexp { v (\S+):(\S+)} $slews -> slew_early slew]} { fail "no falling slew at $and_name/$reset_pin: $slews" }
  set ::reset_loads [get_pins -of_objects [get_nets [$reset_net getName]] -filter "direction == input"]
  with_output_to_variable recovery { report_checks -to $::reset_loads -path_delay max -format end -digits 3 }
  with_output_to_variable removal { report_checks -to $::reset_loads -path_delay min -format end -digits 3 }

  # The reset ports' own exceptions are dropped, so that both edges are timed, and the flops' clear arcs carry the
  # reset event from rst_reg_n through the synchronizer and the sender's state flops.
  unset_path_exceptions -from [get_ports rst_reg_n]
  set sta_preset_clear_arcs_enabled 1
  create_clock -name reset_event -period 1000
  set_input_delay 0 -clock reset_event [get_ports rst_reg_n]

  lassign [reset_arrival [get_pins $and_name/$reset_pin] fall] reset_early reset_late
  lassign [reset_arrival [get_pins $and_name/$load_pin] rise] load_early load_late
  set margin [expr {$load_early - $reset_late}]
  set gate_fall [gate_arrival max fall [get_pins $and_name/$reset_pin]]
  set gate_rise [gate_arrival min rise [get_pins $and_name/$load_pin]]
  set gate_margin [expr {$gate_rise - $gate_fall}]

  set channel [open $out/$corner.rpt w]
  puts $channel [format "%-5s register reset net %s (driver %s), AND %s, reset input %s, held_load input %s" \
    $corner [$reset_net getName] $driver_pin $and_name $reset_pin $load_pin]
  puts $channel [format "%-5s reset input falls %.3f to %.3f ns, held_load rises %.3f to %.3f ns after rst_reg_n, margin %.3f ns" \
    $corner $reset_early $reset_late $load_early $load_late $margin]
  puts $channel [format "%-5s at the clock gate the fall through the reset input ends by %.3f ns, the rise through held_load starts at %.3f ns, gate margin %.3f ns" \
    $corner $gate_fall $gate_rise $gate_margin]
  puts $channel [format "%-5s parasitics %s" $corner [expr {[info exists ::env(ORDER_PARASITICS)] ? "of sign-off" : "of the check's own extraction"}]]
  puts $channel [format "%-5s slew at the reset input %s ns" $corner $slew]
  puts $channel "$corner recovery on the register reset net:\n$recovery"
  puts $channel "$corner removal on the register reset net:\n$removal"
  close $channel
  exit 0
}

# EVERY CORNER
file mkdir $out
if {![info exists ::env(ORDER_PARASITICS)]} {
  read_design slow
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $out/layout.spef
}

# A bad-input run gives the wire into the AND's reset input a resistance of 1 Mohm, as a long detour would.
if {[info exists ::env(ORDER_DAMAGE)]} {
  if {[info exists ::env(ORDER_PARASITICS)]} { fail "a bad-input run damages the check's own extraction, not sign-off's parasitics" }
  find_objects
  if {[catch {exec python3 scripts/damage_spef.py $out/layout.spef [$reset_net getName] $and_name $reset_pin 1e6 >@ stdout} message]} {
    fail "the layout's parasitics were not damaged: $message"
  }
}
set status 0
foreach corner $corners {
  file delete $out/$corner.rpt
  if {[catch {exec env ORDER_CORNER=$corner openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} message]} {
    fail "corner $corner: $message"
  }
  if {![file exists $out/$corner.rpt]} { fail "corner $corner wrote no report" }
  set channel [open $out/$corner.rpt]
  set text [read $channel]
  close $channel
  puts $text
  if {![regexp {after rst_reg_n, margin (-?[0-9.]+) ns} $text -> margin]} { fail "no input margin in the report of corner $corner" }
  if {![regexp {gate margin (-?[0-9.]+) ns} $text -> gate_margin]} { fail "no gate margin in the report of corner $corner" }
  if {$margin <= 0 || $gate_margin <= 0} {
    puts "ORDER-FAIL: at the $corner corner held_load can rise before the AND's reset input falls (margins $margin ns at the AND, $gate_margin ns at the gate)"
    set status 1
  }
}
if {$status} { exit 1 }
puts "reset_order: the reset input falls before held_load can rise at the slow and fast corners ([expr {[info exists ::env(ORDER_PARASITICS)] ? "sign-off's parasitics" : "own extraction"}])"
