# mltc_beam power over the store half of a firing
# The interval run from the measured firing's last output beat to its last accepted sample, while the
# partition stores samples and gives no output. Used with --only power and an --out of its own.
include = "signoff/mltc_beam.toml"

[power]
workload = "test=interval"
from_ns = "interval_busy_end_ns"
to_ns = "interval_input_end_ns"
