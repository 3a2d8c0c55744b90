# mltc_beam power over the idle part of one firing interval
# The interval run from the measured firing's last accepted sample to the start of the next interval. Used
# with --only power and an --out of its own.
include = "signoff/mltc_beam.toml"

[power]
workload = "test=interval"
from_ns = "interval_input_end_ns"
to_ns = "interval_end_ns"

# own goal of release 2.0 with its clock gating: idle power
[[goal]]
figure = "power_mw"
max = 0.3
