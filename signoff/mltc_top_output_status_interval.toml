# mltc_top power over one firing interval, release 1.1
# Release 1.1's sign-off configuration with the power check moved to the interval run, from the measured
# firing's first accepted sample to 22,427 cycles later. Used with --only power and an --out of its own, so
# that the recorded figures stay those of the workload run.
include = "signoff/mltc_top_output_status.toml"

[power]
workload = "test=interval"
from_ns = "interval_start_ns"
to_ns = "interval_end_ns"

# Each partition counts with its own interval run's average (make signoff-interval-beam, run 029), not with the
# workload run's 34.86 mW that the sign-off command would take from the partition's recorded run.
macro_mw.mltc_beam = 10.292
