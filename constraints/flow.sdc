# Yapok-FHT constraints for synthesis and layout

source [file join [file dirname [file normalize [info script]]] func.sdc]

# Test ports
# The flow leaves the test inputs free, so that it also builds and repairs
# the scan paths that the shift mode times at 25 MHz. All test ports, chain 7
# included, are timed against core_clk at a quarter of its period each way,
# so that a path from scan_en to a scan output keeps half the period. These
# budgets only steer the flow, and the shift mode holds the tester timing.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_output_delay {*}$core_edge -max [expr {0.25 * $core_period}] $test_outputs
set_output_delay {*}$core_edge -min 0.0 $test_outputs
