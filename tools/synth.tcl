lassign $argv design_json out_dir threads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out_dir

# DESIGN LIST
# The interpreter has no JSON package, so the design file is read by this small parser.
proc json_value {text indexVar} {
  upvar $indexVar index
  regexp -start $index -indices {\S} $text found
  set index [lindex $found 0]
  set char [string index $text $index]
  if {$char eq "\{" || $char eq "\["} {
    set close [expr {$char eq "\{" ? "\}" : "\]"}]
    set result {}
    incr index
    while {1} {
      regexp -start $index -indices {\S} $text found
      set index [lindex $found 0]
      set next [string index $text $index]
      if {$next eq $close} { incr index; return $result }
      if {$next eq ","} { incr index; continue }
      if {$char eq "\{"} {
        set key [json_value $text index]
        regexp -start $index -indices {:} $text found
        set index [expr {[lindex $found 0] + 1}]
        dict set result $key [json_value $text index]
      } else {
        lappend result [json_value $text index]
      }
    }
  }
  if {$char eq "\""} {
    regexp {^"((?:[^"\\]|\\.)*)"} [string range $text $index end] whole body
    incr index [string length $whole]
    return [subst -nocommands -novariables $body]
  }
  regexp -start $index {[^\s,\}\]]+} $text word
  incr index [string length $word]
  return [expr {$word eq "null" ? "" : $word}]
}
set channel [open $design_json]
set text [read $channel]
close $channel
set index 0
set design [json_value $text index]
set top [dict get $design top]

# LIBRARIES
set_thread_count $threads
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Scan flops are left to the scan insertion after the floorplan, so synthesis must not use them as muxes.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_reg_n}

# SOURCES
set options [list -top $top -unit_per_file]
foreach folder [dict get $design inc] { lappend options -include $folder }
if {[dict exists $design defines]} {
  foreach define [dict get $design defines] { lappend options -define $define }
}
read_rtl {*}$options {*}[dict get $design files]

# CONSTRAINTS
set flow_scan_free 1
read_sdc -read_dir /opt/signoff constraints/ikebana_rpe.func.sdc

# Clock gates are instantiated in the RTL and must stay even where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# BUILD
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
