# Clock tree and repair
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl

# load the placement with ideal clocks
read_db $build_dir/place.odb
read_timing_libraries
restrict_cells
set_parasitics_model
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# split the tie nets
# Synthesis leaves one tie cell per constant, so every flop without a reset shares one tiehi. Split the nets to the
# fanout limit before the tree, which keeps the tie nets short and their antenna checks quick.
split_tie_nets 8
global_connect
detailed_placement {*}$placement_options
estimate_parasitics -placement

# build the tree from the clock pin
# Liberty allows a fanout of 8 on every net, the tree included, so leaves are clustered by 8 and the trunk is buffered
# every cts_buffer_distance um. Non-default rules are left off because repair_timing stops on them (ODB-0445), and
# dummy loads are left off because the tree builder finds no layout for its dummy inverter (CTS-0118).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance -balance_levels \
  -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# useful skew behind the listed clock gates
foreach {gate cell count} $clock_delays {
  delay_clock_gate $gate $cell $count
}

# legalize the tree
estimate_parasitics -placement
repair_clock_nets
detailed_placement {*}$placement_options
estimate_parasitics -placement
report_clock_skew -setup -digits 3
report_stage cts_tree

# repair slews and setup
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $repair_utilization
repair_setup
detailed_placement {*}$placement_options
estimate_parasitics -placement

# repair hold with buffers
foreach name [instance_names] {
  set existing($name) 1
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
set hold_buffers {}
foreach name [instance_names] {
  if {![info exists existing($name)]} {
    lappend hold_buffers $name
  }
}
detailed_placement {*}$placement_options
check_placement -verbose
estimate_parasitics -placement

# check the hold buffers' share of cell area
set hold_area [cell_area $hold_buffers]
set total_area [cell_area]
set handle [open $build_dir/reports/hold_buffers.txt w]
puts $handle [join $hold_buffers \n]
close $handle
puts [format "cts: %d hold buffers, %.0f um2, %.1f%% of cell area %.0f um2" \
  [llength $hold_buffers] $hold_area [expr {100.0 * $hold_area / $total_area}] $total_area]
if {$hold_area > $hold_buffer_share * $total_area} {
  utl::warn FLW 10 "hold buffers exceed [expr {100 * $hold_buffer_share}]% of cell area"
}

global_connect
write_stage cts
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_stage cts
