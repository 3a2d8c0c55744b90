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
# The partitions' feeds aim this far ahead at the tree stage, and the ECO stage delays them to the top's registers.
# With a lead of 0.05 ns the routed partitions still came 0.04 to 0.085 ns late, where the ECO cannot help.
set partition_clock_lead 0.2e-9
# Room left for the wire from the tree to a macro's feed buffer.
set feed_allowance 0.4e-9
set feed_wire_length 300

# repair
# Tree and repair buffers that land over a partition lie far from the nearest row, beyond the default reach of
# detailed placement.
set placement_options {-max_displacement {1500 600}}
# With wire values fitted to extraction, routed setup came out at most 0.155 ns below the global-route estimate on
# the top's 200 worst endpoints (run 016), so the tree and global-route stages repair setup to that margin.
set setup_margin 0.15
# Flat timing read three of the top's own hold paths 0.015 ns worse than the top's sign-off did (run 014), so the
# top repairs hold to a wider margin.
set hold_margin 0.05
set repair_utilization 90
set hold_buffer_share 0.10
# A partition's scan output drove 1.3 mm of wire to its port unbuffered, with a slew of 1.6 ns. Long nets get
# repeaters instead, since setup repair here only sizes.
set max_wire_length 400

# routing
set clock_layers Metal3-TopMetal1
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3 TopMetal1 0.3}
set pre_route_scripts {}
set route_threads 8
set antenna_cell sg13g2_antennanp
set antenna_rounds 3
# The partitions' clock pins get no diode from the antenna guard. Each is driven by a feed that the clock tree stage
# puts beside the pin, so its route is a few microns from the feed's own diffusion, and the ECO balances the feed in
# place with buffers beside it, which need the room.
set antenna_guard_skip_clocks [list $partition_master]

# finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# engineering change
# Each partition's feed is sized, or gets buffers ahead of it, in up to eco_balance_limit steps until its registers
# meet the top's within the tolerance on average. One buffer adds at least about 0.07 ns, so sizing the feed gives
# the finer steps.
set eco_balance_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8}
set eco_feed_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set eco_balance_tolerance 0.015e-9
set eco_balance_limit 4
# Registers that still miss setup after routing get a later clock through one buffer, where their hold and their
# own launch paths leave room for it. The buffer adds about 0.15 ns at the slow corner and 0.05 ns at the fast one.
set eco_skew_cell sg13g2_buf_4
# Registers within this slack of a miss are taken too, because the new routes after the ECO moved one endpoint from
# above zero to -0.003 ns (run 019).
set eco_skew_slack 0.03
set eco_skew_hold_room 0.1
set eco_skew_setup_room 0.2
