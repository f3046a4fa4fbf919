source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
flow::load final

# ABSTRACT
# The router's abstract gives the pins and their antenna figures. Its obstructions also cover the notch and
# TopMetal2, so they are redrawn afterwards from the routed layout.
write_abstract_lef -bloat_occupied_layers $views_dir/abstract_router.lef

# NETLISTS
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match *decap* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd $views_dir/$design_top.phys.v
write_verilog -remove_cells $physical_masters $views_dir/$design_top.v
set channel [open $views_dir/physical_masters.txt w]
puts $channel [join [lsort $physical_masters] \n]
close $channel

# PARASITICS
# The kit's extraction rules are nominal. The slow and fast files are scaled from this one by the makefile.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views_dir/${design_top}_typ.spef
