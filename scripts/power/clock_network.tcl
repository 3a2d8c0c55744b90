# Clock nets and registers as the timer sees them
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/common/setup.tcl

# load the final database in the functional mode
# Any corner gives the same clock network, and the slow one has a view of every block.
read_timing_libraries slow
read_db $::env(FINAL_ODB)
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# write every pin that drives a clock, then every register
set out [open $::env(OUT_FILE) w]
set drivers 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $out "clock\t[get_full_name $source]"
    incr drivers
  }
}
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  if {[llength [get_property $pin clocks]]} {
    puts $out "clock\t[get_full_name $pin]"
    incr drivers
  }
}
set registers 0
foreach cell [all_registers -cells] {
  puts $out "register\t[get_full_name $cell]"
  incr registers
}
close $out
puts "clock_network: $drivers pins drive a clock, $registers registers, written to $::env(OUT_FILE)"
