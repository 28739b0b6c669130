# Setup and hold of the final layout in one mode at one corner
# Each corner is timed in a session of its own with only its own Liberty, so
# that the driving cells and the mean clock arrival of the port budgets are
# resolved at that corner, as at sign-off.
set corner $::env(FINAL_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics are read again after the constraints, which set the port loads.
set spef $::env(RESULTS_DIR)/6_final_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set mode [file rootname [file tail $::env(MODE_SDC)]]

puts [format "final mode %-5s corner %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

set report $::env(REPORTS_DIR)/6_final_timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 3 >> $report

# Clock gate enables, in function
# Each enable is timed against the gate's own clock pin, which sits a level
# or more above the flops that it clocks.
if {$mode eq "func"} {
  set gate_pins {}
  foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *] {
    lappend gate_pins [get_pins "[get_full_name $cell]/GATE"]
  }
  if {[llength $gate_pins] == 0} {
    error "no clock gate enable pin found"
  }
  set gate_path [lindex [find_timing_paths -to $gate_pins -path_delay max -group_path_count 1] 0]
  if {$gate_path eq ""} {
    error "no timed path reaches a clock gate enable"
  }
  puts [format "final mode %-5s corner %-4s gate enables %d, setup WNS %7.3f" $mode $corner [llength $gate_pins] \
    [get_property $gate_path slack]]
  report_checks -to $gate_pins -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3 >> $report
}

# Clock pin slew
# The highest slew at any clock pin of a register, SRAM or clock gate
set clock_pins 0
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock]} continue
  incr clock_pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$clock_pins == 0} {
  error "no clock pin found"
}
puts [format "final mode %-5s corner %-4s clock pins %d, slew max %.3f at %s" $mode $corner $clock_pins $worst_slew $worst_pin]
