# Top settings
set design_top mltc_top
set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set partition_master mltc_beam
set block_lefs [list [file dirname $build_dir]/beam/mltc_beam.lef]
# Placement reads the partition's placement views, and the back end its routed views.
set block_view_dir [expr {[info exists ::env(BLOCK_VIEW_DIR)] ? $::env(BLOCK_VIEW_DIR) : "[file dirname $build_dir]/beam"}]
set block_libs(slow) [list $block_view_dir/mltc_beam_slow.lib]
set block_libs(fast) [list $block_view_dir/mltc_beam_fast.lib]

# floorplan
set die_aspect 1.5
set keepout_fraction 0.2
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set channel_width 20.0
set macro_halo 10.0
set core_margin_rows 3
set spine_order {u_weight_table u_merger}
# The band under the spine's macros carries every net between the west and east halves of the top. At about 100 um
# it overflowed global routing east of the channel, so it is sized for routing rather than for cell area.
set spine_logic_band 180.0
set pin_gap_clearance 60.0
set spine_overhang 200.0
set target_utilization 0.50
set buffer_allowance 0.10
set edge_pin_layers {Metal3 Metal5}
set south_pin_layers {Metal2 Metal4}
set west_pins {bf_valid* bf_ready* bf_tag* bf_data*}
set east_pins {sc_valid sc_ready sc_tag* sc_data*}
# The partitions block every signal layer, so a chain's wire from the south edge to a partition's pin gap must pass
# beside its column anyway. The chains of each column therefore enter at the column's outer south corner, the west
# column's (0 to 3 and 8 to 11) at the die's corner and the east column's (4 to 7 and 12 to 15) at the strip's west
# end, which leaves the channel to clk.
set west_column_pins {scan_*[[][0-3]? scan_*[[][89]? scan_*[[]1[01]?}
set east_column_pins {scan_*[[][4-7]? scan_*[[]1[2-5]?}
set strip_pins {rst_n test_mode scan_en scan_*[[]1[6-9]? pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr* apb_pwdata* apb_prdata*}
set channel_pins {clk}

# routing and grid
set signal_layers Metal2-TopMetal1
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set top_strap_width 4.0
set top_strap_pitch 80.0
set macro_strap_pitch 20.0

# placement
set place_density 0.55
set pre_place_scripts {root_gates.tcl}
# With the gates fixed beside the clock root, their branches each ran their own trunk across the spine and the tree
# stage left the top's registers at 5.2 ns mean latency against 1.3 ns for the always-on registers (setup -3.0 ns,
# hold -1.8 ns). With the lanes' gates fixed beside their bf_valid pins, two lanes' registers came 1.5 and 1.9 ns
# after the mean. Every gate therefore stands where the placer puts it, beside its unit.
set root_gate_cluster 0
set lane_gate_fixed 0
set lane_gate_pattern {^g_lane\\?\[([0-3])\\?\]\.u_gate_framer\.u_cell$}
# Release 1.1's worst path ran through two sg13g2_buf_1 of a fanout tree into the output stage.
set fanout_dont_use {sg13g2_buf_1}
set post_place_scripts {output_stage.tcl}
set output_stage_instance u_output_stage
set output_stage_density 0.5
set output_stage_margin 40.0

# clock tree
# The output gate's branch is balanced as a whole, so sc_valid and skid_valid, clocked straight by the gate, stand
# 0.7 to 0.8 ns ahead of the mean, past the 0.5 ns port skew limit. Buffers ahead of their clock pins bring them to
# within 0.3 ns of the mean before routing, so that repair sees the paths that they launch. Added by the ECO on the
# routed top, they left skid_valid to sc_data 0.43 ns short.
set cts_port_registers {u_output_stage.sc_valid_reg u_output_stage.skid_valid_reg}
set cts_port_skew_limit 0.3e-9

# tie cells
# The top's registers without a reset spread along the 3 mm spine, so their tie nets are split inside 40 um bins,
# and at placement, before repair would buffer them.
set tie_split_stage place
set tie_bin 40

# scan
set scan_chains {16:clk 17:clk 18:clk 19:pclk}
set passthrough_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set async_ports {rst_n presetn test_mode}

# floorplan targets
set utilization_limit 0.60
set channel_limit 25.0
set oriented_masters {mltc_beam}
set signal_top_layer TopMetal1
set supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}
# The partitions set the die, so the top's own logic only has to fit, not to fill the spine.
set utilization_floor 0.0
