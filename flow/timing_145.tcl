# Timing of the routed layout at the late change's 145.6 MHz, a measurement
# The design is closed at 140 MHz. This run times its final layout with the
# functional constraints at CORE_PERIOD, both corners in one session from the
# final extraction, and lists every endpoint that fails, by group, so that a
# later timing ECO can be planned from it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_timing.tcl]

read_db $::env(RESULTS_DIR)/6_final.odb

proc read_final {} {
  foreach corner [dict keys $::corner_spread] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
  }
}

read_final
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_final

set folder $::env(REPORTS_DIR)/timing_145
file mkdir $folder
lassign [report_endpoints $folder func 0.0 0.0] count failing
puts "timing at core_clk [get_property [get_clocks core_clk] period] ns: $failing endpoints fail"
