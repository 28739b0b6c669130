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

# scan_en in shift
# The tester drives both clock pins and scan_en from one edge, so scan_en may
# change as early as reg_clk's mean arrival, which leads core_clk's by about
# 0.9 ns once the tree is built. The shift mode holds scan_en against the
# core_clk flops from that lead, so the flow pads its tree to them by as much.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set scan_en_lead [expr {[mean_clock_arrival reg_clk slow] - [mean_clock_arrival core_clk slow]}]
  set_input_delay {*}$core_edge -min [expr {min(0.0, $scan_en_lead)}] [get_ports scan_en]
}
