# Later clocks for the ECO's new registers that still miss setup after the repair rounds
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl
set start [clock seconds]
set reports $build_dir/reports
file mkdir $reports

# load the repaired edit and its extraction
load_stage $build_dir/repair.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/repair_$corner.spef
}
set block [ord::get_db_block]
report_stage eco_skew_before

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [um $x] [um $y]]
}

# A buffer goes ahead of a new leaf, so that all registers below it move together and the counter's own loop sees no
# change, while those registers miss setup_goal, the paths they launch keep launch_room, and their hold, recovery and
# removal keep check_room over the margins. Registers that capture from an input port are left alone: the skew at
# port registers is bounded (0.5 ns), and a stall counter clocked 2 ns late broke it, with removal and hold, in an
# earlier version of the repair. The wait counter, whose flag forms from the join's pop at 4.3 ns into the cycle and
# then ripples through 15 bits of single-size gates, missed setup by 0.25 ns after two repair rounds.
set setup_goal 0.1
set launch_room 0.3
set check_room 0.02
set delay_cell sg13g2_buf_4
set delay_limit 8
set delays 0

# the registers behind a new clock buffer, through the new leaves below it
proc leaf_registers {inst} {
  set registers {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[$load findITerm D] ne "NULL"} {
      lappend registers [$load getName]
    } elseif {[string match eco_output_status_leaf* [$load getName]]} {
      lappend registers {*}[leaf_registers $load]
    }
  }
  return $registers
}

# a register whose data input an input port reaches
proc port_register {register} {
  foreach start [get_fanin -to [get_pins $register/D] -startpoints_only -flat] {
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      return 1
    }
  }
  return 0
}

# the least slack of a check over the registers, "" where none is timed
proc least {registers pin property} {
  set values {}
  foreach register $registers {
    set pins [get_pins -quiet $register/$pin]
    if {![llength $pins]} continue
    set value [get_property $pins $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e9}]
}

# add buffers ahead of a clock buffer while its registers want a later clock and have room for it
proc delay_leaf {inst registers} {
  global setup_goal launch_room check_room hold_margin delay_cell delay_limit delays
  for {set step 0} {$step < $delay_limit} {incr step} {
    set capture [least $registers D slack_max]
    set launch [least $registers Q slack_max]
    set hold [least $registers D slack_min]
    set removal [least $registers RESET_B slack_min]
    set recovery [least $registers RESET_B slack_max]
    if {$capture >= $setup_goal || $launch < $launch_room || $hold < $hold_margin + $check_room
        || $removal < $check_room || $recovery < $check_room} break
    insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin [$inst getName]/A]] \
      -location [pin_location [sta::find_pin [$inst getName]/A]] -buffer_name eco_output_status_delay \
      -net_name eco_output_status_delay_net
    incr delays
  }
  puts [format "skew: %s, %d registers, setup %.3f ns, launch %.3f ns, hold %.3f ns, removal %.3f ns after %d delay\
    buffers" [$inst getName] [llength $registers] $capture $launch $hold $removal $step]
}

# record each cell's master, location and orientation
proc placement_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set before [placement_record]

# each new subtree whose root hangs on the start's tree, as a whole
foreach inst [$block getInsts] {
  if {![string match eco_output_status_leaf* [$inst getName]]} continue
  if {[string match eco_output_status_leaf_net* [[[$inst findITerm A] getNet] getName]]} continue
  set registers [leaf_registers $inst]
  set ports [lmap register $registers {expr {[port_register $register] ? $register : [continue]}}]
  if {[llength $ports]} {
    puts "skew: [$inst getName] left alone, [llength $ports] of its [llength $registers] registers capture from a port"
    continue
  }
  delay_leaf $inst $registers
}
puts "skew: $delays buffers ahead of new clock leaves"

# legalize with only the new cells free to move
set after [placement_record]
set changed {}
dict for {name record} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $record} {
    lappend changed $name
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[llength $changed]} {
  detailed_placement {*}$placement_options
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# list every net of a changed or moved cell for the router
set after [placement_record]
set touched {}
dict for {name record} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $record} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set handle [open $build_dir/skew_nets.txt w]
puts -nonewline $handle [join [dict keys $touched] \n]
close $handle
puts "skew: [llength $changed] cells changed, [dict size $touched] nets to route again"
write_stage skew_edit
puts "skew: done in [expr {([clock seconds] - $start) / 60}] min"
