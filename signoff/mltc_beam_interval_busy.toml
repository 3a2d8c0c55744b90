# mltc_beam power over the busy part of one firing interval
# The interval run from the measured firing's first accepted sample to its last one, which comes after its
# last output beat because the store half of a firing gives no output. Used with --only power and an --out
# of its own.
include = "signoff/mltc_beam.toml"

[power]
workload = "test=interval"
from_ns = "interval_start_ns"
to_ns = "interval_input_end_ns"
