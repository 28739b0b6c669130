# Layout picture, with the placement density or with the spares marked
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

if {[info exists ::env(IMAGE_SPARES)]} {
  # Spare groups in the first highlight colour, the revision code's partner
  # ties in the second. The viewer draws highlights only when it runs
  # (openroad -gui), so this picture is made that way and ends with exit.
  # Wires and fill are hidden, so that the marks stand out from the cells.
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_revision_* $name]} {
      gui::highlight_inst $name 1
    } elseif {[string match spare_* $name]} {
      gui::highlight_inst $name 0
    }
  }
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  set die [[ord::get_db_block] getDieArea]
  save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1200 $::env(IMAGE_OUT)
  exit
}

# A coarse density grid keeps the file small, and the Metal1 rails would hide it.
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
save_image -width 520 \
  -display_option {{Layers/Metal1} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_OUT)
