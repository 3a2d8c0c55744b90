# Top back-end settings

# clock tree
# The partitions' clock pins carry their inner latency in their timing views, which the tree builder reads as
# insertion delay and balances against the top's own flops.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set clock_delays {}
# The memories' inputs need 0.42 ns of hold at the fast corner, and their read data only a flop's setup, so they are
# clocked this much ahead of the top's registers.
set sram_advance 0.3e-9
# Room left for the wire from the tree to a macro's feed buffer.
set feed_allowance 0.4e-9
set feed_wire_length 300

# tie cells
# The top's registers without a reset spread along the 3 mm spine, so their tie nets are split inside 40 um bins.
set tie_bin 40

# repair
# Tree and repair buffers that land over a partition lie far from the nearest row, beyond the default reach of
# detailed placement.
set placement_options {-max_displacement {1500 600}}
# Routed wires read up to 0.56 ns slower than the global routes on the top's long port paths (run 012), so the
# tree and global-route stages repair setup to a wider margin.
set setup_margin 0.4
set hold_margin 0.03
set repair_utilization 90
set hold_buffer_share 0.10
# A partition's scan output drove 1.3 mm of wire to its port unbuffered, with a slew of 1.6 ns. Long nets get
# repeaters instead, since setup repair here only sizes.
set max_wire_length 400

# routing
set clock_layers Metal3-TopMetal1
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3 TopMetal1 0.3}
set pre_route_scripts {antenna_guard.tcl}
set route_threads 8
set antenna_cell sg13g2_antennanp
set antenna_rounds 3

# finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# engineering change
# Registers that still miss setup after routing get a later clock through one buffer, where their hold and their
# own launch paths leave room for it. The buffer adds about 0.15 ns at the slow corner and 0.05 ns at the fast one.
set eco_skew_cell sg13g2_buf_4
set eco_skew_hold_room 0.1
set eco_skew_setup_room 0.2
