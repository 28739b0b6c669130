# Synthesis for gatesyn
# gatesyn tools/synth.tcl OUT_DIR TOP SDC RTL_FILES..

lassign $argv out_dir top sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Slow-corner libraries
# The first one read sets the units, so the macros come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives real wire loads in place of the library's wire load model.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# Cells left to layout
# Scan flops are swapped in after the floorplan.
set_dont_use {sg13g2_sdf* sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Registers
# Registers keep their names and polarity for the RTL check, and equal ones
# stay apart. Each channel's copy of the input sample sits next to its own
# mixer, so they must not be merged back into the register at the pins.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count 8

# Stepping and other defines of the level, from the design file
foreach name [split [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}]] {
  if {$name ne ""} {
    read_rtl -define $name
  }
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates
# Instantiated gates stay as written, also one whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] == 0} {
  error "no clock gate instance found"
}
set_dont_touch $gates

# Revision code
# Each bit stays its own tie cell, so that a metal change can flip it.
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
if {[llength $ties] != 8} {
  error "expected the 8 tie cells of the revision code, found [llength $ties]"
}
set_dont_touch $ties

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
write_netlist $out_dir/$top.v
