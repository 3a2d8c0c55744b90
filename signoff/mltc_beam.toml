# mltc_beam sign-off configuration
include = "signoff/mltc_beam.limits.toml"
design = "designs/mltc_beam.json"

[files]
synth = "build/beam/synth.v"
odb = "build/beam/final.odb"
gds = "build/beam/final.gds"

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
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_2"
load_ff = 20
