# Register power with and without its data activity
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/common/setup.tcl

# load the final database at the typical corner
read_timing_libraries typ
read_db $::env(FINAL_ODB)
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# read the window's activity
# The file names each pin as instance.PIN, with dots for the hierarchy too, and escapes brackets as Tcl source does.
set activity [dict create]
set handle [open $::env(ACTIVITY_FILE)]
while {[gets $handle line] >= 0} {
  if {![string match {set*::so::activity(*} $line]} continue
  if {![regexp {^set "?::so::activity\((.+?)\)"? \{(\S+) (\S+)\}$} $line -> name density duty]} {
    utl::error FLW 20 "unparsed activity line: $line"
  }
  dict set activity [string map {\\ {}} $name] [list $density $duty]
}
close $handle
if {![dict size $activity]} {
  utl::error FLW 21 "$::env(ACTIVITY_FILE) gives no activity"
}
puts "clock_pins: [dict size $activity] pins and ports in $::env(ACTIVITY_FILE)"

# sort the annotated pins into clock pins and the rest
set clock_pins {}
set data_pins {}
foreach pin [get_pins -hierarchical *] {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {![dict exists $activity $key]} continue
  if {[llength [get_property $pin clocks]]} {
    lappend clock_pins $pin [dict get $activity $key]
  } else {
    lappend data_pins $pin [dict get $activity $key]
  }
}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set ports {}
foreach port [get_ports * -filter "direction==input"] {
  set key [get_full_name $port]
  if {[dict exists $activity $key]} {
    lappend ports $port [dict get $activity $key] [expr {$key in $sources}]
  }
}
puts "clock_pins: [expr {[llength $clock_pins] / 2}] clock pins, [expr {[llength $data_pins] / 2}] other pins,\
  [expr {[llength $ports] / 3}] input ports annotated"

set registers [all_registers -cells]

# evaluate the registers with every pin's activity
# The file gives transitions per second, and -density takes them per unit of time, here per ns.
set_cmd_units -time ns
foreach {pin values} [concat $clock_pins $data_pins] {
  set_power_activity -pins $pin -density [expr {[lindex $values 0] * 1e-9}] -duty [lindex $values 1]
}
foreach {port values clock} $ports {
  set_power_activity -input_ports $port -density [expr {[lindex $values 0] * 1e-9}] -duty [lindex $values 1]
}
report_power -instances $registers -format json -digits 6 > $::env(OUT_DIR)/registers_full.json

# evaluate them again with the clock alone
# Every other pin keeps its duty, so the clock pin's state-dependent tables see the same states.
foreach {pin values} $data_pins {
  set_power_activity -pins $pin -density 0 -duty [lindex $values 1]
}
foreach {port values clock} $ports {
  if {!$clock} {
    set_power_activity -input_ports $port -density 0 -duty [lindex $values 1]
  }
}
report_power -instances $registers -format json -digits 6 > $::env(OUT_DIR)/registers_clock.json
puts "clock_pins: [llength $registers] registers written to $::env(OUT_DIR)"
