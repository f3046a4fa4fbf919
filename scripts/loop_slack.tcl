# Worst setup slack of the association loop and the region merge's running record on a placed layout
source flow/settings.tcl
source flow/util.tcl
set def $::env(LOOP_DEF)

flow::read_physical
flow::read_timing slow
if {![file exists $def]} {
  puts "LOOP-FAIL: missing layout $def"
  exit 1
}
read_def $def
read_sdc $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# GROUPS
# The loop starts and ends at the association's window and current-run registers.
set groups {
  association_loop {u_assoc.window_* u_assoc.current_run* u_assoc.previous_* u_assoc.current_here*}
  running_record   {u_region_merge.running_record*}
}
set data_pins [all_registers -data_pins]
foreach {name patterns} $groups {
  set pins {}
  foreach pin $data_pins {
    if {![string match */D [get_full_name $pin]]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    foreach pattern $patterns {
      if {[string match $pattern $instance]} {
        lappend pins $pin
        break
      }
    }
  }
  if {![llength $pins]} {
    puts "LOOP-FAIL: no register matches $name"
    exit 1
  }
  set paths [find_timing_paths -to $pins -group_path_count 1 -path_delay max]
  if {![llength $paths]} {
    puts "LOOP-FAIL: no path ends at $name"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "%-17s worst slack %.3f ns, from %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
