# Yapok-FHT faster speed grade: the one-carrier cell with stepping A1's
# function, built on all layers for core_clk at 160 MHz (ADC at 320 MS/s),
# every other target as for the base, except the outline, which joins at
# this level's first routed area

kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 placed cells; twice that as the ceiling
cells = 64000

[timing]
# crossing and asynchronous-input bounds stay under one core_clk period at 160 MHz
max_delay_ns = 6.2

# Clocks, by mode. Setup uncertainty is 3% of the period, hold 50 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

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

# Port budgets, as shares of the delay's clock: 4.06 ns for the front end and
# 2.81 ns for the streams at 160 MHz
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

# one complex sample every 8 cycles per channel (20 MS/s at 160 MHz), worst
# channel, workload run
[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

# epoch match to hop strobe at the port and new word in both NCO lanes
[[goal]]
figure = "bench_hop_latency_cycles"
max = 4.0

# hop-epoch offset estimate: at most 8 samples (half an output sample) from the
# transmitter's true offset, as for the base
[[goal]]
figure = "bench_max_offset_error_samples"
max = 8.0

# power at the workload: the base's goal of 42.0 mW scaled by the clock
# (160 / 140), since the workload's switching rises with it
[[goal]]
figure = "power_mw"
max = 48.0
