# Yapok-FHT constraints for synthesis and layout

source [file join [file dirname [file normalize [info script]]] func.sdc]

# FE_LATENCY write path
# Stepping A1 clamps FE_LATENCY with spare gates that stand up to about 340 um
# from the register, which adds up to 1.3 ns to the crossing from the register
# port. The flow holds that path to 5.3 ns, so that a metal change there stays
# under the 6.8 ns bound of the sign-off's modes. The derivative has no
# metal stepping and its register file is u_core.u_reg_file, so it keeps 6.8.
# The 160 MHz grade builds the clamp from its RTL and keeps its own 6.2.
set fe_latency_pins [get_pins -quiet u_reg_file.fe_latency*/D]
if {[llength $fe_latency_pins] > 0 && $crossing_bound > 6.5} {
  set_max_delay 5.3 -ignore_clock_latency -from [get_clocks reg_clk] -to $fe_latency_pins
}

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
# test_mode is held in both modes, and only the flow times it, so it starts
# at the clock edge. Through the reset bypasses it reaches the register
# port's held registers under the 6.8 ns crossing bound, where a quarter
# period of input delay cost a chain of six inverters on each of 49 data
# pins and steered the repair behind global route (run fix-1). At the 160 MHz
# grade's bound the same way took 13 large buffers and still missed by 0.6 ns
# (run fast-1).
set_input_delay {*}$core_edge -max 0.0 [get_ports test_mode]

# scan_en in shift
# The tester drives both clock pins and scan_en from one edge, so scan_en may
# change as early as reg_clk's mean arrival, which leads core_clk's by about
# 0.9 ns once the tree is built. The shift mode holds scan_en against the
# core_clk flops from that lead, so the flow pads its tree to them by as much.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set scan_en_lead [expr {[mean_clock_arrival reg_clk slow] - [mean_clock_arrival core_clk slow]}]
  set_input_delay {*}$core_edge -min [expr {min(0.0, $scan_en_lead)}] [get_ports scan_en]
}
