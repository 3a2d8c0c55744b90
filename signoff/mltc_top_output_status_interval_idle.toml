# mltc_top power over the idle part of one firing interval, release 1.1
# The interval run from the later of firing 2's last sample and its last beat to firing 3's first accepted sample.
# Used with --only power and an --out of its own.
include = "signoff/mltc_top_output_status.toml"

[power]
workload = "test=interval"
from_ns = "interval_idle_start_ns"
to_ns = "interval_end_ns"

# Each partition counts with its own idle figure (make signoff-interval-beam-parts, run 029).
macro_mw.mltc_beam = 3.878
