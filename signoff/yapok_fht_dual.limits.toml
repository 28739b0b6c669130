# Yapok-FHT two-carrier derivative (CHANNELS = 2, seven SRAMs) sign-off
# limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# about 50,100 placed cells at two channels (first synthesis, two-channel
# placement); twice that as the ceiling
cells = 100000

[timing]
# crossing and asynchronous-input bounds stay under one core_clk period at 145.6 MHz
max_delay_ns = 6.8

# Clocks, by mode. Setup uncertainty is 3% of the period, hold 50 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142857
uncertainty_ns = [0.05, 0.21428]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, as shares of the delay's clock so that they follow the late change
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["ctx_*", "pkt_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# block-boundary drive and load, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# one complex sample every 8 cycles per channel, worst channel, workload run
[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

# epoch match to hop strobe at the port and new word in both NCO lanes
[[goal]]
figure = "bench_hop_latency_cycles"
max = 4.0

# hop-epoch offset estimate: at most 8 samples (half an output sample) from the
# transmitter's true offset, over every estimate of every run, with both
# carriers present on a general frequency plan
[[goal]]
figure = "bench_max_offset_error_samples"
max = 8.0

# outline after the first routed pass: 53% utilization of the core by standard
# cells and SRAMs (routed cell area 988,084 um2 plus 483,668 um2 of SRAM, run
# dual-route-2), 1.6:1, with the released block's ring margin
[[goal]]
figure = "die_area_um2"
max = 2912000

# power at the workload, at the signed-off period: at least 20% under release
# 1.3's 94.2 mW (run signoff-13)
[[goal]]
figure = "power_mw"
max = 75.0
