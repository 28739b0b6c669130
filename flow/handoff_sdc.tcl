# Constraints of one mode, written out as the final layout resolves them

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)

# Slow corner, as sign-off times setup
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty $sram/lib/[$master getName]_slow_1p08V_125C.lib
    }
  }
}
read_spef $::env(HANDOFF_SPEF)

# Port delays count from the register nearest the mean clock arrival once
# the tree is built, so the written file names that register's clock pin.
set ::clock_tree_built $::env(HANDOFF_CLOCK_TREE)
read_sdc $::env(HANDOFF_MODE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
write_sdc -digits 6 $::env(HANDOFF_OUT)
