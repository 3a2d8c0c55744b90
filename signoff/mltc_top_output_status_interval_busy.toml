# mltc_top power over the busy part of one firing interval, release 1.1
# The interval run from firing 2's first accepted sample to the later of its last sample and its last beat. Used
# with --only power and an --out of its own.
include = "signoff/mltc_top_output_status.toml"

[power]
workload = "test=interval"
from_ns = "interval_start_ns"
to_ns = "interval_idle_start_ns"

# Each partition counts with its own busy figure (make signoff-interval-beam-parts, run 029).
macro_mw.mltc_beam = 35.994
