# Loads of the SRAM outputs of a final layout on the sign-off run's slow parasitics, largest first. It lists each
# output whose load is over SRAM_LOAD_FRACTION (default 0.9) of SRAM_LOAD_LIMIT_FF (default 64, the macros' Liberty
# limit) and the next one below; the repair round's buffer lists come from it. It fails if the SPEF is missing or a
# net's report can't be read.
source flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS_EXTRA)] && $::env(FLOW_SETTINGS_EXTRA) ne ""} { source $::env(FLOW_SETTINGS_EXTRA) }
source flow/util.tcl
set ::flow_dir $::env(FLOW_DIR)
set spef $::env(SRAM_LOAD_SPEF)
if {![file exists $spef]} { flow::fail "no parasitics $spef" }
set limit [expr {[info exists ::env(SRAM_LOAD_LIMIT_FF)] ? $::env(SRAM_LOAD_LIMIT_FF) : 64.0}]
set fraction [expr {[info exists ::env(SRAM_LOAD_FRACTION)] ? $::env(SRAM_LOAD_FRACTION) : 0.9}]
flow::read_timing slow
flow::load final
read_spef $spef
set loads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [[$iterm getNet] getName]
    sta::with_output_to_variable text { report_net -digits 5 $net }
    if {![regexp {Total capacitance:\s*([0-9.]+)} $text -> load]} { flow::fail "unparsed report of net $net" }
    lappend loads [list [expr {$load * 1000.0}] [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
if {![llength $loads]} { flow::fail "no SRAM output found" }
set over 0
foreach entry [lsort -real -decreasing -index 0 $loads] {
  lassign $entry load pin
  puts [format "sram load: %-48s %6.2f fF" $pin $load]
  if {$load <= $fraction * $limit} { break }
  incr over
}
puts [format "sram loads: %d outputs, %d over %.1f fF (%.0f%% of %.1f fF)" [llength $loads] $over \
  [expr {$fraction * $limit}] [expr {100 * $fraction}] $limit]
