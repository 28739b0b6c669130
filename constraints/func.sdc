# Yapok-FHT functional mode

# core_clk
# The second stepping sets CORE_PERIOD to 6.868132 ns (145.6 MHz). Setup
# uncertainty stays at 3% of the first stepping's period, which is the
# stricter of the two. The 160 MHz grade (SPEED_GRADE=fast) is a layout of
# its own, so its period, uncertainty and crossing bounds follow its clock.
set core_period 7.142857
set setup_uncertainty [expr {0.03 * 7.142857}]
set crossing_bound 6.8
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) eq "fast"} {
  set core_period 6.25
  set setup_uncertainty [expr {0.03 * $core_period}]
  set crossing_bound 6.2
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# reg_clk
set reg_period 25.0
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}] [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Test inputs
# Scan shift and the test bypasses are held off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The scan inputs reach only SCD pins, which scan_en deselects, so a held
# value leaves them pathless here, and the shift mode times them.
set_case_analysis 0 [get_ports scan_in*]

# Boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# Front end, 65% of core_clk
set fe_inputs [get_ports fe_sample*]
set fe_outputs [get_ports {fe_hop_strobe* fe_gain_step*}]
set_input_delay {*}$core_edge -max [expr {0.65 * $core_period}] $fe_inputs
set_input_delay {*}$core_edge -min 0.0 $fe_inputs
set_output_delay {*}$core_edge -max [expr {0.65 * $core_period}] $fe_outputs
set_output_delay {*}$core_edge -min 0.0 $fe_outputs

# Context and packet streams, 45% of core_clk
set stream_inputs [get_ports {ctx_data* ctx_valid ctx_last pkt_ready}]
set stream_outputs [get_ports {ctx_ready pkt_data* pkt_valid pkt_last}]
set_input_delay {*}$core_edge -max [expr {0.45 * $core_period}] $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# Register port, 40% of reg_clk
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max [expr {0.40 * $reg_period}] $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max [expr {0.40 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

# Reset pins
# Both resets assert asynchronously and are released through a synchronizer
# in their own domain, so the pins only keep a bound of one core_clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# The synchronizer absorbs any hold miss on the asynchronous reset pins.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register port crossing, reg_clk to core_clk
# The request level enters a two-flop synchronizer, and the held address,
# data and direction are read only once the synchronized request is seen,
# so these paths keep a bound of one core_clk period and no clock relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold is not timed between asynchronous clocks on the synchronized request.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Register port crossing, core_clk to reg_clk
# The acknowledge level enters a two-flop synchronizer, and the read data is
# captured only after the synchronized acknowledge, under the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold is not timed between asynchronous clocks on the synchronized acknowledge.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
