# mltc_top sign-off configuration
include = "signoff/mltc_top.limits.toml"
design = "designs/mltc_top.json"

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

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
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "mltc_beam"
lef = "build/beam/views/mltc_beam.lef"
gds = "build/beam/final.gds"
lib = { slow = "build/beam/views/mltc_beam_slow.lib", typical = "build/beam/views/mltc_beam_typ.lib", fast = "build/beam/views/mltc_beam_fast.lib" }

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

# Coverage exclusions
[[coverage.exclude]]
module = "mltc_status"
text = ["sum[beam][16] ? 16'hFFFF"]
reason = "A count saturates after 65,535 errors. A lane makes at most three errors per 256-sample line (a short or long line, a misnumbered line at the join and an early firing start), which puts saturation more than five million cycles away, far beyond the 40 seconds allowed for all runs."

# APB addresses are byte addresses, and the registers are whole words.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Every register is a 32-bit word, so the two byte-address bits are ignored."

# Crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_reg", "u_register_port.acknowledge_reg"]
reason = "The request toggles into clk and its acknowledge back into pclk, each through two flops."

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_write_reg", "u_apb_slave.hold_write_data[*]_reg", "u_apb_slave.hold_address[*]_reg"]
reason = "The held address, data and write flag stay stable from the request until the acknowledge returns, and clk loads them on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data[*]_reg"]
reason = "The read data is loaded before the acknowledge toggles and stays until the next request, and pclk takes it on the synchronized acknowledge."

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_alive.first_stage_reg", "u_clk_alive.second_stage_reg", "u_clk_reset.first_stage_reg", "u_clk_reset.second_stage_reg"]
reason = "rst_n asserts asynchronously and releases through the two-flop synchronizers of clk and of the pclk copy."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset.first_stage_reg", "u_pclk_reset.second_stage_reg"]
reason = "presetn asserts asynchronously and releases through the two-flop synchronizer of pclk."

# Own goal of release 2.0: the clock gates may raise the workload's power by at most 2% over release 1.1's, counted
# as run 026 counted it.
[[goal]]
figure = "power_mw"
max = 172.7

# The kit's extra rule decks run flat on the whole top, two hours or more on 4 threads, so they are left out as at a
# release of over 10,000 cells. All six ran on the layout of run 038 with no marker.
[decks]
extra_rules = false
