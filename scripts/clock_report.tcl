# Clock skew and insertion delay of a routed layout, for every mode and corner
source flow/settings.tcl
set def $::env(CLOCK_DEF)
set out $::env(CLOCK_OUT)
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : "func shift"}]
set corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : "slow typ fast"}]
# The flow repairs at the slow and fast corners only; the report also reads the typical one.
set cell_libs(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_lib_suffix(typ) typ_1p20V_25C
set clocks {clk_core clk_reg}
set mode_sdc(func) constraints/ikebana_rpe.func.sdc
set mode_sdc(shift) constraints/ikebana_rpe.shift.sdc

proc fail {message} {
  puts "CLOCK-FAIL: $message"
  exit 1
}

proc skew_of {text clock kind} {
  foreach section [regexp -all -inline {Clock \S+\n(?:[^\n]+\n?)+} $text] {
    if {[regexp "^Clock $clock\n" $section] && [regexp "(-?\[0-9.\]+) $kind skew" $section -> value]} { return $value }
  }
  return ""
}

proc read_design {corner} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters { read_lef $::sram_dir/lef/$master.lef }
  if {![info exists ::cell_libs($corner)]} { fail "no Liberty for corner $corner" }
  set files [list $::cell_libs($corner)]
  foreach master $::macro_masters { lappend files $::sram_dir/lib/${master}_$::macro_lib_suffix($corner).lib }
  foreach file $files {
    if {![file exists $file]} { fail "missing Liberty $file" }
    read_liberty $file
  }
  if {![file exists $::def]} { fail "missing layout $::def" }
  read_def $::def
}

# ONE MODE AND CORNER
# Each mode and corner is timed in a session of its own, as sign-off does, and writes one section.
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
  set corner $::env(CLOCK_CORNER)
  read_design $corner
  if {![info exists mode_sdc($mode)]} { fail "no constraints for mode $mode" }
  set ::clock_tree_built 1
  read_sdc $mode_sdc($mode)
  read_spef $out/layout.spef
  # report_clock_skew -clock stops with a Tcl error in this release, so every clock is reported at once and split.
  with_output_to_variable setup_text { report_clock_skew -digits 3 }
  with_output_to_variable hold_text { report_clock_skew -hold -digits 3 }
  set channel [open $out/$mode.$corner.rpt w]
  foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} { fail "clock $clock is missing in mode $mode" }
    # The SDC's helper gives each register's latency, midway between early and late, without macros and gates.
    lassign [::clock_arrival::measure $clock] name pins means
    set latencies {}
    dict for {pin times} $pins { lappend latencies [expr {[sta::time_sta_ui [lindex [dict values $times] 0]]}] }
    if {![llength $latencies]} { fail "clock $clock has no propagated arrival at $corner in mode $mode" }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set setup_skew [skew_of $setup_text $clock setup]
    set hold_skew [skew_of $hold_text $clock hold]
    if {$setup_skew eq ""} { fail "no skew for $clock at $corner in mode $mode" }
    if {$hold_skew eq ""} { fail "no hold skew for $clock at $corner in mode $mode" }
    set least [tcl::mathfunc::min {*}$latencies]
    set most [tcl::mathfunc::max {*}$latencies]
    puts $channel [format "%-5s %-5s %-8s sinks %5d  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns  report_clock_skew setup %s hold %s ns" \
      $mode $corner $clock [llength $latencies] $least $mean $most [expr {$most - $least}] $setup_skew $hold_skew]
  }
  close $channel
  exit 0
}

# EVERY MODE AND CORNER
file mkdir $out
read_design [lindex $corners 0]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/layout.spef
set lines {}
foreach mode $modes {
  foreach corner $corners {
    file delete $out/$mode.$corner.rpt
    if {[catch {exec env CLOCK_MODE=$mode CLOCK_CORNER=$corner openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} message]} {
      fail "mode $mode at corner $corner: $message"
    }
    if {![file exists $out/$mode.$corner.rpt]} { fail "mode $mode at corner $corner wrote no report" }
    set channel [open $out/$mode.$corner.rpt]
    set section [split [string trim [read $channel]] \n]
    close $channel
    foreach clock $clocks {
      if {![llength [lsearch -all -regexp $section "^$mode +$corner +$clock "]]} { fail "no line for $clock in mode $mode at corner $corner" }
    }
    set lines [concat $lines $section]
  }
}
set channel [open $out/clocks.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
