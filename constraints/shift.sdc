# Yapok-FHT scan shift and capture, both clock ports driven by the tester at 25 MHz

# Clocks
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

# Crossing bound, one core_clk period of the functional mode
set crossing_bound 6.8
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) eq "fast"} {
  set crossing_bound 6.2
}

# Test inputs
# test_mode opens every clock gate and takes each reset straight from its pin.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both reset pins inactive through shift and capture.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

# Boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# Tester timing, 50% of the shift clock
set core_inputs [get_ports {fe_sample* ctx_data* ctx_valid ctx_last pkt_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {fe_hop_strobe* fe_gain_step* ctx_ready pkt_data* pkt_valid pkt_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {0.5 * $shift_period}] $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max [expr {0.5 * $shift_period}] $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Chain 7 and the register port are on reg_clk
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$reg_edge -max [expr {0.5 * $shift_period}] $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max [expr {0.5 * $shift_period}] $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

# scan_en reaches the flops of both clocks
# The tester drives both clock pins and scan_en from one edge. scan_en is
# given that edge on each clock, so the reg_clk entry lets it change at
# reg_clk's mean arrival, about 0.9 ns ahead of the core_clk flops' arrival.
# That is the earliest it can change, so the core_clk flops must hold it for
# the difference: the scan_en tree is padded to them, and the budget stays.
set_input_delay {*}$core_edge -max [expr {0.5 * $shift_period}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$reg_edge -max [expr {0.5 * $shift_period}] [get_ports scan_en] -add_delay
set_input_delay {*}$reg_edge -min 0.0 [get_ports scan_en] -add_delay

# Register port crossing, reg_clk to core_clk
# The request level and the data it qualifies still cross through the
# synchronizers, so the paths between the two domains' registers keep the
# functional bound and no clock relation. The bound names the registers, not
# the clocks, because scan_en carries an input delay on both clocks, and its
# 20 ns of tester time would otherwise fall under the crossing bound too.
set core_registers [all_registers -clock core_clk]
set reg_registers [all_registers -clock reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $reg_registers -to $core_registers
# Hold is not timed on this crossing, as in function. Both domains are
# clocked from one tester edge here, so a capture cycle across it must be
# masked by the test patterns.
set_false_path -hold -from $reg_registers -to $core_registers

# Register port crossing, core_clk to reg_clk
# The acknowledge level and the read data cross under the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to $reg_registers
# Hold is not timed on this crossing either, under the same masking.
set_false_path -hold -from $core_registers -to $reg_registers
