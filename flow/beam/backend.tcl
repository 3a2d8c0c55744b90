# Partition back-end settings

# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
# The weighting's first stage takes the scaled weight through a 12-bit multiply that reached the root gate's deeper
# tree 0.66 ns late at global routing, with 1.08 ns to spare behind it, so its gate is clocked later.
# The vectoring CORDIC's x and y take the angle registers through 7.9 ns of logic while its own gate ran 0.28 ns
# ahead of them, so that gate is clocked one buffer later as well.
set clock_delays [list {u_weighting.g_gate\[1\].u_gate.u_cell} sg13g2_buf_4 3 {u_vectoring.u_gate.u_cell} sg13g2_buf_4 1]

# repair
set placement_options {}
# Repair aims 0.12 ns past setup, since the root gate's longer tree gives the routed partition up to 0.07 ns less
# than the tree stage estimated.
set setup_margin 0.12
set hold_margin 0.03
set repair_utilization 90
set hold_buffer_share 0.10
# The routed ECO round takes hold to 0.12 ns, since its reroute cost up to 0.09 ns at the SRAM inputs, buffers
# outputs from 80% of their load limit, as a rerouted SRAM output grew from 85% to 112%, and sizes cells on paths
# short of setup.
set eco_hold_margin 0.12
set eco_load_share 0.80
set eco_setup_sizing 1

# routing
set clock_layers Metal3-Metal5
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}
set pre_route_scripts {}
set route_threads 8
set antenna_cell sg13g2_antennanp
set antenna_rounds 3
# masters whose clock inputs get no diode from the antenna guard
set antenna_guard_skip_clocks {}

# finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
