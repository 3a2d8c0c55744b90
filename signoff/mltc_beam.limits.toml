# mltc_beam: one beam partition of BOTEIN-MLTC, hardened once and placed four times.
# Limits from the specification; implementation paths and lists stay in signoff/mltc_beam.toml.
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the partition's estimate of 18,000 instances.
cells = 36000

[limits]
# The 3% static drop is shared between the levels: 2% here, 1% at the top.
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[routing]
# Partition signals on Metal1 to Metal5; its grid on Metal5 and TopMetal1.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# One sample a cycle: a firing of 16 lines of 256 samples in about 4,100 cycles.
[[goal]]
figure = "bench_firing_cycles"
max = 4100

# Input port to output port, fixed, at most 42 cycles. The bench prints the
# largest latency over every output as latency_cycles and the smallest as
# min_latency_cycles.
[[goal]]
figure = "bench_latency_cycles"
max = 42

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline at RTL freeze: 53% starting utilization of the partition's standard
# cells beside its four line memories (1,474.56 x 979.02 um).
[[goal]]
figure = "die_area_um2"
max = 1443624
