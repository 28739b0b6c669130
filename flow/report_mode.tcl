# Setup and hold of a saved stage in one mode, at both corners
# Each mode defines its clocks afresh, so every mode is read in a session of
# its own, with the tree counted as built.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics are loaded again after the constraints, which set the port loads.
set spef $::env(RESULTS_DIR)/$::env(TIMING_STAGE).spef
if {[file exists $spef]} {
  set parasitics extracted
  set load_parasitics [list read_spef $spef]
} elseif {[grt::have_routes]} {
  set parasitics "global route"
  set load_parasitics {estimate_parasitics -global_routing}
} else {
  set parasitics placement
  set load_parasitics {estimate_parasitics -placement}
}
{*}$load_parasitics
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
{*}$load_parasitics
set mode [file rootname [file tail $::env(MODE_SDC)]]

foreach corner {slow fast} {
  puts [format "mode %-5s corner %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f  (%s)" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $parasitics]
}

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout cap slew} -digits 3
