# Wires of a metal-only change and the spare cells that it uses, over the cells of the area, drawn by the OpenROAD viewer
# without a display
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
set channel [open $::env(IMAGE_USED)]
set used [split [string trim [read $channel]]]
close $channel
foreach name $used { select -type Inst -name $name -highlight 0 }
select -type Net -name $::env(IMAGE_NETS) -highlight 1
save_image -resolution [expr {$::env(IMAGE_RESOLUTION) + 0.0}] -area $::env(IMAGE_AREA) $::env(IMAGE_PNG)
