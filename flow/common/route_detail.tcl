# Detailed route
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl

# load the global routes
load_stage $build_dir/route_global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  read_guides $build_dir/route_global.guide
}
set_thread_count $route_threads
set reports $build_dir/reports
file mkdir $reports

# route
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1 -save_guide_updates
puts "route: detailed route took [expr {([clock seconds] - $start) / 60}] min"

# repair antennas and route again until clean
set round 0
while {[set antennas [check_antennas -report_file $reports/route_antenna.rpt]] > 0 && $round < $antenna_rounds} {
  incr round
  puts "route: antenna round $round on $antennas nets"
  repair_antennas $antenna_cell -iterations 3
  check_placement -verbose
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1 -save_guide_updates
}
puts "route: $antennas antenna nets left after $round repair rounds"

# count the router's markers
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $markers DRC markers"

# save before extraction, which drops the router's patches
global_connect
write_stage route

# report timing on extracted wires
extract_corners $build_dir/route [list slow fast] [list slow fast]
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_stage route
