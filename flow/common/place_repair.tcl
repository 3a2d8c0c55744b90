# Repair and legalize after stitching
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/backend.tcl

# load the stitched placement
read_db $build_dir/place_stitched.odb

# split the tie nets
# Synthesis leaves one tie cell per constant, so every register without a reset shares one tie-high cell. Each group
# of up to eight loads gets a cell of its own before repair, which would otherwise buffer those nets.
if {$tie_split_stage eq "place"} {
  split_tie_nets 8 $tie_bin
  global_connect
}

# load the libraries and constraints
read_timing_libraries
restrict_cells
set_parasitics_model
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# isolate ports from the logic behind them
buffer_ports -inputs -outputs

# repair slews, loads and long wires
# A level may keep weak buffers out of this repair, whose fanout trees otherwise string them on its worst paths.
set fanout_skipped [expr {[info exists fanout_dont_use] ? $fanout_dont_use : {}}]
foreach cell $fanout_skipped {
  set_dont_use [get_lib_cells */$cell]
}
repair_design -slew_margin 10 -cap_margin 10
foreach cell $fanout_skipped {
  unset_dont_use [get_lib_cells */$cell]
}
report_worst_slack -max -digits 3

# repair setup
repair_timing -setup -setup_margin 0.05 -max_utilization 90

# Remove the rebuffer strings that setup repair leaves on side paths, then size again without new buffers.
set rebuffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend rebuffers [$inst getName]
  }
}
if {[llength $rebuffers]} {
  puts "place: removing [llength $rebuffers] rebuffer cells"
  remove_buffers {*}$rebuffers
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -max_utilization 90 -skip_buffering
}
global_connect

# legalize, then win back what legalization cost by sizing
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_utilization 90 -skip_buffering
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
write_stage place

# report timing at the slow corner
set reports $build_dir/reports
file mkdir $reports
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/place_setup.rpt
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end \
  > $reports/place_endpoints.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/place_hold.rpt

# report the macros' read and write paths
set macro_outputs {}
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells [$inst getName]]
  lappend macro_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  lappend macro_inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
}
if {[llength $macro_outputs]} {
  report_checks -corner slow -path_delay max -from $macro_outputs -group_path_count 5 -sort_by_slack -digits 3 \
    > $reports/place_macro_read.rpt
  report_checks -corner slow -path_delay max -to $macro_inputs -group_path_count 5 -sort_by_slack -digits 3 \
    > $reports/place_macro_write.rpt
}

# write the summary
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set handle [open $reports/place_timing.txt w]
puts $handle [format "wns_ns %.3f" $wns]
puts $handle [format "tns_ns %.3f" $tns]
puts $handle [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $handle [format "design_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
puts $handle [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $handle
puts [format "place: WNS %.3f ns, TNS %.3f ns" $wns $tns]
report_design_area

# judge constraints and supplies
judge_design
