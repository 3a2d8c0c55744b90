# mltc_beam power over the compounding half of a firing
# The interval run from the measured firing's first accepted sample to its last output beat. Used with
# --only power and an --out of its own.
include = "signoff/mltc_beam.toml"

[power]
workload = "test=interval"
from_ns = "interval_start_ns"
to_ns = "interval_busy_end_ns"
