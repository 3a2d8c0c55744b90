# mltc_beam power over one firing interval
# The partition's sign-off configuration with the power check moved to the interval run, from the measured
# firing's first accepted sample to 22,427 cycles later. Used with --only power and an --out of its own, so
# that the partition's recorded figures stay those of the workload run.
include = "signoff/mltc_beam.toml"

[power]
workload = "test=interval"
from_ns = "interval_start_ns"
to_ns = "interval_end_ns"

# own goal of release 2.0 with its clock gating: interval average
[[goal]]
figure = "power_mw"
max = 7.5
