# Yapok-FHT sign-off limits for the second stepping, from the specification's
# targets after the late change: core_clk at 145.6 MHz, every other limit as
# for the first stepping

kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 placed cells; twice that as the ceiling
cells = 64000

[timing]
# crossing and asynchronous-input bounds stay under one core_clk period at 145.6 MHz
max_delay_ns = 6.8

# Clocks, by mode. Setup uncertainty stays at 3% of the first stepping's
# period (0.214 ns), which is stricter than 3% of the new one; hold 50 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.868132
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

# Port budgets, as shares of the delay's clock, so that the front end gets
# 4.46 ns and the streams 3.09 ns at 145.6 MHz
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
# transmitter's true offset, as for the base
[[goal]]
figure = "bench_max_offset_error_samples"
max = 8.0

# outline at RTL freeze: 53% utilization of the core by standard cells and
# SRAMs (routed cell area 556,297 um2 plus 384,691 um2 of SRAM, run signoff-4),
# 1.6:1, with a 20 um ring margin on each side
[[goal]]
figure = "die_area_um2"
max = 1885000

# power at the workload: the base's goal of 42.0 mW, scaled by the clock
# (7.142857 / 6.868132), since the workload's switching rises with it
[[goal]]
figure = "power_mw"
max = 43.7
