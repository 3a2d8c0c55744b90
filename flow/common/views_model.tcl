# Timing model of one corner
source [file dirname [file dirname [info script]]]/common/setup.tcl
source [file join [file dirname [info script]] timing_model.tcl]

# Each corner is written in a session of its own, because with several corners loaded every view gets the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)

# load the final layout at one corner
read_db $build_dir/final.odb
read_timing_libraries [list $corner]
set_parasitics_model
read_spef $build_dir/${design_top}_$corner.spef

# read the constraints without the input driver
# write_timing_model would count the SDC's driving cell into every arc, and the top drives the pins with its own cells.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
# The port budgets are read as plain delays from the clock, with no reference register, because the model
# measures with delays of its own and OpenSTA can't replace or remove a delay that has a reference pin.
set ::clock_tree_built 0
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# give the clock pin the edge of the top's feed
# The top drives the clock pin from a buf_8 feed, whose edge is given here.
set clock_port [get_ports [get_full_name [get_property [lindex [all_clocks] 0] sources]]]
set_input_transition [dict get $clock_pin_slew $corner] $clock_port

# write the mean clock latency of the registers
# The model gives only the earliest and latest register, and their midpoint lay 0.1 ns early on this partition, so
# the top balances its clock against this mean instead.
file mkdir $build_dir/views
lassign [::clock_arrival::measure [get_name [lindex [all_clocks] 0]]] clock_name clock_pins clock_means
set latency [expr {1e9 * [lindex [dict values $clock_means] 0]}]
set handle [open $build_dir/views/${design_top}_${corner}_clock.txt w]
puts $handle [format "clock %s mean_register_latency_ns %.4f registers %d" $clock_name $latency [dict size $clock_pins]]
close $handle
puts [format "views: %s mean register latency %.3f ns over %d registers" $corner $latency [dict size $clock_pins]]

# write the mean latency against the edge on the clock pin
# It grows by about 0.45 ns per ns of edge at slow, and the top's feeds gave 0.031 to 0.052 ns in run 036, against
# the 0.12 ns above, so the top reads it at its own pin's edge. The model's clock edges and half the smallest span it.
set clock_edges [dict get $model_clock_slews $corner]
set clock_edges [linsert $clock_edges 0 [expr {[lindex $clock_edges 0] / 2.0}]]
set handle [open $build_dir/views/${design_top}_${corner}_clock_edges.txt w]
foreach slew $clock_edges {
  set_input_transition $slew $clock_port
  lassign [::clock_arrival::measure $clock_name] name pins means
  set at_edge [expr {1e9 * [lindex [dict values $means] 0]}]
  puts $handle [format "clock %s slew_ns %.4f mean_register_latency_ns %.4f" $clock_name $slew $at_edge]
  puts [format "views: %s mean register latency %.3f ns at a %.3f ns edge" $corner $at_edge $slew]
}
close $handle
set_input_transition [dict get $clock_pin_slew $corner] $clock_port

# write the view
# This comes last, because measuring the checks changes the session's constraints.
write_checked_model ${design_top}_$corner $design_top $build_dir/views/${design_top}_$corner.lib \
  $build_dir/${design_top}_$corner.spef [dict get $model_clock_slews $corner] [dict get $model_input_slews $corner] \
  [dict get $model_guard $corner]
puts "views: $corner model written"
