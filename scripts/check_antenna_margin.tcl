# Checks the routed wires of a DEF against the technology LEF's antenna rules with every ratio scaled by
# ANTENNA_FACTOR (0.9 keeps 10% under the limits), and fails on any violation.
# The scaled rules go into a run-time copy of the technology LEF in ANTENNA_CHECK_OUT.
source flow/settings.tcl
set def_file $::env(ANTENNA_CHECK_DEF)
set factor $::env(ANTENNA_FACTOR)
set out $::env(ANTENNA_CHECK_OUT)
file mkdir $out

proc scale_numbers {text factor} {
  set result {}
  foreach word $text {
    if {[string is double -strict $word]} { lappend result [format %.6g [expr {$word * $factor}]] } else { lappend result $word }
  }
  return [join $result " "]
}

# Ratios scale; the diffusion areas of a PWL table (its first values) stay.
set channel [open $tech_lef]
set lines [split [read $channel] \n]
close $channel
set scaled 0
set copy {}
foreach line $lines {
  if {[regexp {^(\s*)(ANTENNA(?:CUM)?(?:DIFF)?(?:SIDE)?AREARATIO)\s+([0-9.]+)\s*;} $line -> indent key value]} {
    lappend copy "$indent$key [format %.6g [expr {$value * $factor}]] ;"
    incr scaled
  } elseif {[regexp {^(\s*)(ANTENNA(?:CUM)?DIFF(?:SIDE)?AREARATIO)\s+PWL\s+\((.*)\)\s*;} $line -> indent key table]} {
    set points {}
    foreach point [regexp -all -inline {\(\s*[0-9.]+\s+[0-9.]+\s*\)} $table] {
      lassign [string trim $point "() "] area ratio
      lappend points "( $area [format %.6g [expr {$ratio * $factor}]] )"
    }
    lappend copy "$indent$key PWL ( [join $points { }] ) ;"
    incr scaled
  } elseif {[regexp {^\s*ANTENNA\S*RATIO} $line]} {
    puts "FAULT: antenna rule not understood: [string trim $line]"
    exit 2
  } else {
    lappend copy $line
  }
}
if {$scaled < 10} {
  puts "FAULT: only $scaled antenna ratios found in $tech_lef"
  exit 2
}
set scaled_lef $out/tech_scaled.lef
set channel [open $scaled_lef w]
puts $channel [join $copy \n]
close $channel
puts "antenna margin: $scaled ratios of [file tail $tech_lef] scaled by $factor"

read_lef $scaled_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $sram_dir/lef/$master.lef }
read_def $def_file
set report $out/antenna.rpt
file delete $report
set violations [check_antennas -report_file $report]
if {![string is integer -strict $violations]} {
  puts "FAULT: the antenna check returned '$violations'"
  exit 2
}
if {$violations} {
  puts "antenna margin: FAIL, $violations violations at $factor of the limits in [file tail $def_file], see $report"
  exit 1
}
puts "antenna margin: PASS, no violation at $factor of the limits in [file tail $def_file]"
