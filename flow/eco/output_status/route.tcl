# Routing of the changed nets
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl
source $flow_dir/eco/output_status/reroute.tcl
set start [clock seconds]
set reports $build_dir/reports
file mkdir $reports
set stage $::env(ROUTE_STAGE)

# Load the database alone. With the timing libraries and constraints loaded as well, the detailed router took 17 min
# to read its guides, against seconds without them.
read_db $build_dir/$::env(ROUTE_FROM).odb
set names [read_names $build_dir/$::env(ROUTE_NETS)]
if {[llength $names]} {
  reroute $names eco_$stage
} else {
  puts "$stage: no net changed, the routes stay"
}

# save before extraction, which drops the router's patches
write_stage $stage

# time the new wires
read_timing_libraries
restrict_cells
set_parasitics_model
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_corners $build_dir/$stage [list slow fast] [list slow fast]
report_stage eco_$stage
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 5 > $reports/eco_${stage}_electrical.rpt
puts "$stage: done in [expr {([clock seconds] - $start) / 60}] min"
