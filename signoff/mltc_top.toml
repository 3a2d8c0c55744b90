# mltc_top sign-off configuration
include = "signoff/mltc_top.limits.toml"
design = "designs/mltc_top.json"

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "mltc_beam"
lef = "build/beam/mltc_beam.lef"
gds = "build/beam/final.gds"
lib = { slow = "build/beam/mltc_beam_slow.lib", typical = "build/beam/mltc_beam_typ.lib", fast = "build/beam/mltc_beam_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/mltc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mltc_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# Scan ports get half the shift period each way.
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

# The functional budgets stand in shift mode too, since the SDC keeps them.
[[timing.port]]
name = "bf_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "sc_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
