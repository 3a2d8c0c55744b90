# mltc_top: BOTEIN-MLTC top level with four mltc_beam partitions.
# Limits from the specification; implementation paths and lists stay in signoff/mltc_top.toml.
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic: twice its estimate of 10,000 instances.
cells = 20000

[limits]
# The 3% static drop is shared between the levels: 1% here, 2% in each partition.
ir_drop_pct = 1.0

[timing]
# Crossings between pclk and clk, and the asynchronous resets, are bounded by one clk period.
max_delay_ns = 8.695

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "bf_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "sc_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[routing]
# Top signals up to TopMetal1; TopMetal2 carries power only.
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Four lanes at one sample a cycle: a firing in about 4,100 cycles.
[[goal]]
figure = "bench_firing_cycles"
max = 4100

# Die at RTL freeze: two rows of partitions with 20 um channels, the spine
# between them with the logic band that global routing needs, and the east
# strip beside the keep-out, 1.5 times as wide as tall (3,561.12 x 2,373.84 um).
[[goal]]
figure = "die_area_um2"
max = 8453530
