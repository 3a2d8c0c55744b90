# mltc_top output-status ECO sign-off configuration
include = "signoff/mltc_top.limits.toml"
name = "mltc_top_output_status"
# the patched design description that make eco-source writes, with every source in its copy
design = "build/eco/output_status/mltc_top.json"

# The patched top as synthesized, and the layout of the ECO on the signed-off database.
[files]
synth = "build/eco/output_status/synth.v"
odb = "build/eco/output_status/final.odb"
gds = "build/eco/output_status/final.gds"

# [frozen] written by flow/eco/output_status/frozen_table.py; do not edit by hand
# The ECO starts from the signed-off top and changes only the cells and wires that the change set and its repair
# need. Ports, pin shapes and their order and the outline stay. Every start cell keeps its place and its size, and
# the clock tree keeps its cells, places and sinks, but for the exceptions below.
[frozen]
start = "build/top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Registers that the change adds, the new sinks of the tree: the counters and the sticky bit of OUTPUT_STATUS.
  "u_status.stall_count*", "u_status.wait_count*", "u_status.stall_sticky*",
  # Clock buffers that the ECO adds below tree nets for the new registers, and those ahead of them that clock the
  # wait counter later.
  "eco_output_status_leaf*", "eco_output_status_delay*",
  # Gates of the base netlist that the patched netlist no longer has, as the change set lists them: the APB
  # slave's address decode and the register port's decode and read multiplexer, which synthesis mapped afresh.
  "u_apb_slave._100_", "u_apb_slave._101_", "u_apb_slave._102_", "u_apb_slave._103_", "u_apb_slave._104_",
  "u_apb_slave._125_", "u_apb_slave._126_", "u_apb_slave._127_", "u_apb_slave._130_", "u_apb_slave._131_",
  "u_apb_slave._132_", "u_apb_slave._133_", "u_apb_slave._134_", "u_apb_slave._135_", "u_apb_slave._13_",
  "u_apb_slave._14_", "u_apb_slave._167_", "u_apb_slave._168_", "u_apb_slave._45_", "u_apb_slave._51_",
  "u_apb_slave._53_", "u_apb_slave._54_", "u_apb_slave._55_", "u_apb_slave._56_", "u_apb_slave._57_",
  "u_apb_slave._58_", "u_apb_slave._59_", "u_apb_slave._60_", "u_apb_slave._61_", "u_apb_slave._62_",
  "u_apb_slave._63_", "u_apb_slave._64_", "u_apb_slave._66_", "u_apb_slave._67_", "u_apb_slave._68_",
  "u_apb_slave._69_", "u_apb_slave._70_", "u_apb_slave._71_", "u_apb_slave._72_", "u_apb_slave._73_",
  "u_apb_slave._74_", "u_apb_slave._75_", "u_apb_slave._76_", "u_apb_slave._77_", "u_apb_slave._78_",
  "u_apb_slave._79_", "u_apb_slave._80_", "u_apb_slave._81_", "u_apb_slave._82_", "u_apb_slave._83_",
  "u_apb_slave._84_", "u_apb_slave._85_", "u_apb_slave._86_", "u_apb_slave._87_", "u_apb_slave._88_",
  "u_apb_slave._89_", "u_apb_slave._90_", "u_apb_slave._91_", "u_apb_slave._92_", "u_apb_slave._93_",
  "u_apb_slave._94_", "u_apb_slave._95_", "u_apb_slave._96_", "u_apb_slave._99_", "u_apb_slave._9_",
  "u_register_port._100_", "u_register_port._103_", "u_register_port._104_", "u_register_port._105_",
  "u_register_port._106_", "u_register_port._108_", "u_register_port._109_", "u_register_port._110_",
  "u_register_port._112_", "u_register_port._113_", "u_register_port._114_", "u_register_port._115_",
  "u_register_port._117_", "u_register_port._118_", "u_register_port._119_", "u_register_port._120_",
  "u_register_port._121_", "u_register_port._122_", "u_register_port._124_", "u_register_port._125_",
  "u_register_port._126_", "u_register_port._128_", "u_register_port._129_", "u_register_port._130_",
  "u_register_port._131_", "u_register_port._133_", "u_register_port._134_", "u_register_port._135_",
  "u_register_port._136_", "u_register_port._137_", "u_register_port._138_", "u_register_port._140_",
  "u_register_port._141_", "u_register_port._144_", "u_register_port._146_", "u_register_port._147_",
  "u_register_port._148_", "u_register_port._149_", "u_register_port._151_", "u_register_port._152_",
  "u_register_port._153_", "u_register_port._154_", "u_register_port._155_", "u_register_port._156_",
  "u_register_port._158_", "u_register_port._159_", "u_register_port._160_", "u_register_port._162_",
  "u_register_port._163_", "u_register_port._164_", "u_register_port._165_", "u_register_port._166_",
  "u_register_port._167_", "u_register_port._168_", "u_register_port._169_", "u_register_port._170_",
  "u_register_port._171_", "u_register_port._172_", "u_register_port._174_", "u_register_port._175_",
  "u_register_port._176_", "u_register_port._178_", "u_register_port._179_", "u_register_port._180_",
  "u_register_port._181_", "u_register_port._182_", "u_register_port._183_", "u_register_port._184_",
  "u_register_port._185_", "u_register_port._186_", "u_register_port._187_", "u_register_port._188_",
  "u_register_port._190_", "u_register_port._191_", "u_register_port._192_", "u_register_port._194_",
  "u_register_port._196_", "u_register_port._197_", "u_register_port._198_", "u_register_port._199_",
  "u_register_port._200_", "u_register_port._201_", "u_register_port._202_", "u_register_port._203_",
  "u_register_port._204_", "u_register_port._205_", "u_register_port._207_", "u_register_port._208_",
  "u_register_port._209_", "u_register_port._211_", "u_register_port._212_", "u_register_port._213_",
  "u_register_port._214_", "u_register_port._215_", "u_register_port._216_", "u_register_port._217_",
  "u_register_port._218_", "u_register_port._219_", "u_register_port._220_", "u_register_port._221_",
  "u_register_port._223_", "u_register_port._224_", "u_register_port._225_", "u_register_port._227_",
  "u_register_port._228_", "u_register_port._229_", "u_register_port._230_", "u_register_port._231_",
  "u_register_port._232_", "u_register_port._233_", "u_register_port._234_", "u_register_port._235_",
  "u_register_port._236_", "u_register_port._237_", "u_register_port._238_", "u_register_port._239_",
  "u_register_port._240_", "u_register_port._244_", "u_register_port._245_", "u_register_port._246_",
  "u_register_port._248_", "u_register_port._249_", "u_register_port._253_", "u_register_port._254_",
  "u_register_port._255_", "u_register_port._256_", "u_register_port._257_", "u_register_port._258_",
  "u_register_port._259_", "u_register_port._260_", "u_register_port._263_", "u_register_port._264_",
  "u_register_port._265_", "u_register_port._266_", "u_register_port._269_", "u_register_port._270_",
  "u_register_port._271_", "u_register_port._272_", "u_register_port._273_", "u_register_port._274_",
  "u_register_port._275_", "u_register_port._276_", "u_register_port._279_", "u_register_port._280_",
  "u_register_port._281_", "u_register_port._282_", "u_register_port._283_", "u_register_port._286_",
  "u_register_port._287_", "u_register_port._288_", "u_register_port._289_", "u_register_port._290_",
  "u_register_port._291_", "u_register_port._292_", "u_register_port._295_", "u_register_port._296_",
  "u_register_port._297_", "u_register_port._298_", "u_register_port._299_", "u_register_port._302_",
  "u_register_port._303_", "u_register_port._304_", "u_register_port._305_", "u_register_port._306_",
  "u_register_port._307_", "u_register_port._308_", "u_register_port._30_", "u_register_port._310_",
  "u_register_port._311_", "u_register_port._312_", "u_register_port._313_", "u_register_port._314_",
  "u_register_port._317_", "u_register_port._318_", "u_register_port._319_", "u_register_port._326_",
  "u_register_port._327_", "u_register_port._328_", "u_register_port._32_", "u_register_port._330_",
  "u_register_port._336_", "u_register_port._337_", "u_register_port._338_", "u_register_port._339_",
  "u_register_port._341_", "u_register_port._343_", "u_register_port._344_", "u_register_port._345_",
  "u_register_port._346_", "u_register_port._347_", "u_register_port._348_", "u_register_port._349_",
  "u_register_port._352_", "u_register_port._353_", "u_register_port._35_", "u_register_port._36_",
  "u_register_port._38_", "u_register_port._39_", "u_register_port._41_", "u_register_port._42_",
  "u_register_port._44_", "u_register_port._46_", "u_register_port._48_", "u_register_port._49_",
  "u_register_port._51_", "u_register_port._52_", "u_register_port._54_", "u_register_port._55_",
  "u_register_port._57_", "u_register_port._58_", "u_register_port._60_", "u_register_port._61_",
  "u_register_port._63_", "u_register_port._64_", "u_register_port._66_", "u_register_port._67_",
  "u_register_port._69_", "u_register_port._70_", "u_register_port._72_", "u_register_port._73_",
  "u_register_port._77_", "u_register_port._78_", "u_register_port._82_", "u_register_port._83_",
  "u_register_port._84_", "u_register_port._86_", "u_register_port._87_", "u_register_port._89_",
  "u_register_port._93_", "u_register_port._94_", "u_register_port._99_",
  # Start registers of the output stage whose setup the new wires' coupling took under the goal, each clocked
  # later by one buffer, as the base ECO clocks its late registers.
  "u_output_stage.sc_data[67]_reg", "u_output_stage.sc_data[83]_reg", "u_output_stage.sc_data[86]_reg",
  "u_output_stage.sc_data[94]_reg",
]
reason = "The change set adds the counters of OUTPUT_STATUS with their clock buffers and takes away the base gates that the patched netlist replaced, and the skew stage clocks a few start registers of the output stage later by one buffer each; no other start cell moves or changes size."
# end of the table written by flow/eco/output_status/frozen_table.py

# Bounds on the size of the change against the start, as the frozen check counts it: about 10% over what the ECO of
# release 1.1 needed (752 cells added, 296 removed, 1,905 nets rerouted), and no start cell resized, as the ECO keeps
# every start cell's size.
[[goal]]
figure = "cells_added"
max = 830

[[goal]]
figure = "cells_removed"
max = 330

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2100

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
module = "mltc_join"
text = ["else if (mismatch)"]
reason = "Every framer passes on whole firings of 4,096 samples from its first firing start after a flush, and the join pops the four FIFOs together, so the start flags at the heads always agree. The branch guards against a framer fault that no port sequence can cause."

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
