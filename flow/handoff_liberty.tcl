# Timing model of one corner, in a session with only that corner loaded
# With several corners in one session, every model would get the slow
# corner's clock-to-output, which hides hold misses at the chip.

set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_ODB)

# Libraries of the corner
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty $sram/lib/[$master getName]_$sram_corner.lib
    }
  }
}

# Constraints and parasitics
# The constraints are the functional mode's without set_driving_cell, since
# the model would count an input's driving cell into every arc.
set ::clock_tree_built $::env(HANDOFF_CLOCK_TREE)
read_sdc $::env(HANDOFF_MODEL_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(HANDOFF_SPEF)

# Every net with a load must carry parasitics, or the model's arcs come out
# too fast. Unused SRAM outputs drive nets without loads and are let pass.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded drivers have no parasitics in $::env(HANDOFF_SPEF), such as [lrange $missing 0 4]"
}

set cell [[ord::get_db_block] getName]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(HANDOFF_OUT)
