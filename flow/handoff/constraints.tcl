# Constraints of one mode, resolved at one corner
source [file dirname [file normalize [info script]]]/session.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc $::env(SDC_FILE)
set out $handoff_dir/${design_top}_${mode}_$corner.sdc

# load the final layout at one corner
read_db $build_dir/final.odb
read_timing_libraries [list $corner]
read_spef $build_dir/${design_top}_$corner.spef

# read the constraints as sign-off does
# at_mean_arrival gives each port budget a reference pin, the register nearest the mean clock arrival of this
# corner's tree. write_sdc keeps that pin and the numbers, so the result needs no helper but holds for this corner
# only: the slow, typical and fast trees each pick another register.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner_label($corner)
set ::env(SIGNOFF_ROLE) $corner_role($corner)
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# write the constraints
set scratch $out.written
write_sdc -no_timestamp -digits 6 $scratch
set handle [open $scratch]
set body [read $handle]
close $handle
file delete $scratch
foreach word {at_mean_arrival mean_clock_arrival clock_arrival sdc.tcl SIGNOFF_} {
  if {[string first $word $body] >= 0} {
    utl::error FLW 41 "the written constraints still name $word"
  }
}

# note the register that each clock's budgets count from
set references {}
set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
foreach {-> clock pin} [regexp -all -inline -- $pattern $body] {
  if {![dict exists $references $clock] || $pin ni [dict get $references $clock]} {
    dict lappend references $clock $pin
  }
}
if {![dict size $references]} {
  utl::error FLW 40 "$sdc gave no port budget a reference pin, so the budgets would count from the clock source"
}
set notes {}
dict for {clock pins} $references {
  foreach pin $pins {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    lappend notes [format "#   %s: %s, %.3f ns, against a mean of %.3f ns" $clock $pin [expr {($early + $late) / 2}] \
      [mean_clock_arrival $clock]]
  }
}

# label them with what they were resolved at
set handle [open $out w]
puts $handle "# $design_top constraints in mode $mode, resolved at the $corner corner ($corner_label($corner))"
puts $handle "# Written by flow/handoff/constraints.tcl from $sdc on $build_dir/final.odb with its $corner SPEF"
puts $handle "# and the propagated clock tree. The port budgets count from these registers' clock pins, each the one"
puts $handle "# nearest its clock's mean arrival at this corner (arrival and mean are midway between early and late):"
puts $handle [join $notes \n]
puts $handle "# Every corner picks its own register, so time each corner with its own file."
puts -nonewline $handle $body
close $handle
puts "handoff: $mode constraints of $design_top at $corner written, [llength $notes] reference registers"
