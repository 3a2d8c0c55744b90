# Global route
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl

# load the clock tree
load_stage $build_dir/cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build_dir/reports
file mkdir $reports

# level steps ahead of routing
foreach script $pre_route_scripts {
  source $flow_dir/$::env(LEVEL)/$script
}

# diodes beside the hardened blocks' inputs and the gates that their outputs drive
source $flow_dir/common/antenna_guard.tcl
antenna_guard::apply $antenna_cell $antenna_guard_skip_clocks
global_connect
detailed_placement {*}$placement_options
check_placement -verbose

# route, stopping on overflow with the congestion report
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route_global

# repair with routed parasitics
# Setup repair here sizes and swaps only, because its buffering strings dozens of buffers on single nets, and those
# cannot be removed while global routes exist.
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $repair_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization -skip_buffering
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
# a buffer put between a block and its net leaves the block's pin without its diode
antenna_guard::apply $antenna_cell $antenna_guard_skip_clocks
global_connect
detailed_placement {*}$placement_options
check_placement -verbose

# Route again from scratch, which takes seconds here, where the incremental mode took many minutes after a repair.
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion_repair.rpt -verbose

# protect gates from long wires
repair_antennas $antenna_cell -iterations 3
check_placement -verbose
check_antennas -report_file $reports/route_global_antenna.rpt

global_connect
estimate_parasitics -global_routing
write_guides $build_dir/route_global.guide
write_stage route_global
report_stage route_global_repaired
