# mltc_beam sign-off configuration
include = "signoff/mltc_beam.limits.toml"
design = "designs/mltc_beam.json"

[files]
synth = "build/beam/synth.v"
odb = "build/beam/final.odb"
gds = "build/beam/final.gds"

# Standard cells are timed with the kit's own Liberty under $PDK_ROOT, which the flow, the flat check and the
# hand-off timing models read as well. Without these entries the sign-off command takes an older revision of the same
# library (0.1.3, against the kit's 0.1.4), which times the cells faster: on release 1.0.1's top it read the worst
# output-stage path 0.147 ns faster than the flow and the flat check did (run 026).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/mltc_beam.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mltc_beam.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# Port budgets of the partition's own choosing: the top drives and captures
# every pin from a register, and the channel crossing takes the larger share.
# in_valid and wt_valid also open the root clock gate, which sees the clock
# about 2.7 ns before the registers, and the stream's tag starts a port A read
# whose hold needs buffers, so these get less outside (the specification,
# section Sizes and budgets).
[[timing.port]]
name = "in_valid"
input_pct = [0, 25]

[[timing.port]]
name = "wt_valid"
input_pct = [0, 25]

[[timing.port]]
name = "in_data*"
input_pct = [0, 40]

[[timing.port]]
name = "in_tag*"
input_pct = [0, 40]

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_2"
load_ff = 20

# Own goal of release 2.0: the clock gates may raise the workload's power by at most 2% over release 1.1's, counted
# as run 026 counted it.
[[goal]]
figure = "power_mw"
max = 35.56
