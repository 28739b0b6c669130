# Picture of the placed layout, with the placement density over the cells
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# A coarse density grid keeps the file small, and the Metal1 rails would hide it.
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
save_image -width 520 \
  -display_option {{Layers/Metal1} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_OUT)
