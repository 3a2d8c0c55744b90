# Later clocks for the ECO's new registers that still miss setup after the repair rounds, scan order, fanout and slew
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


# the cells that the edit added
set edit_cells {}
set handle [open $build_dir/new_cells.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set edit_cells $name 1
}
close $handle
proc added {inst} {
  global edit_cells
  return [expr {[dict exists $edit_cells [$inst getName]] || [string match eco_output_status_* [$inst getName]]}]
}

# Start registers whose setup the edit took under the goal get one buffer ahead of their clock pin, as the base ECO
# clocks its late registers later. The new wires beside the spine add to its nets' coupling, and took a path of the
# output stage from +0.195 ns to -0.039 ns, with no cell of it changed. A register is left alone where its hold, its
# launched paths or the skew at the port registers (0.5 ns) would lose their room.
set start_slack {}
set handle [open $build_dir/start_endpoints.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] check name slack
  dict set start_slack $check $name $slack
}
close $handle
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set value [get_property $pin arrival_max_rise]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    lappend arrivals $value
  }
}
set mean_arrival [expr {[::tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}]
set skew_room 0.35
set start_delay_cell sg13g2_buf_4
set start_hold_room 0.15
set skewed {}
# Paths go stale once a buffer goes in, so the endpoints are read into names first.
set late_names {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_goal -group_path_count 100 \
    -endpoint_path_count 1] {
  set db_pin [sta::sta_to_db_pin [$path_end pin]]
  if {$db_pin eq "NULL" || [[$db_pin getMTerm] getName] ne "D"} continue
  lappend late_names [get_full_name [$path_end pin]]
}
foreach name $late_names {
  set pin [sta::find_pin $name]
  set db_pin [sta::sta_to_db_pin $pin]
  set inst [$db_pin getInst]
  if {[added $inst] || [$inst findITerm CLK] eq "NULL"} continue
  set slack [get_property $pin slack_max]
  if {$slack >= $setup_goal} continue
  if {[dict exists $start_slack setup $name] && $slack >= [dict get $start_slack setup $name] - 0.005} continue
  set clock_pin [sta::find_pin "[$inst getName]/CLK"]
  set arrival [get_property $clock_pin arrival_max_rise]
  set hold [get_property $pin slack_min]
  set launch [get_property [sta::find_pin "[$inst getName]/Q"] slack_max]
  if {$arrival - $mean_arrival > $skew_room || $hold < $hold_margin + $start_hold_room || $launch < $launch_room} {
    puts [format "skew: %s left alone, setup %.3f ns, hold %.3f ns, launch %.3f ns, clock %.3f ns after the mean" \
      [$inst getName] $slack $hold $launch [expr {$arrival - $mean_arrival}]]
    continue
  }
  insert_buffer -buffer_cell $start_delay_cell -load_pins [list $clock_pin] -location [pin_location $clock_pin] \
    -buffer_name eco_output_status_delay -net_name eco_output_status_delay_net
  lappend skewed [$inst getName]
  puts [format "skew: %s clocked later, setup %.3f ns, now %.3f ns" [$inst getName] $slack \
    [get_property $pin slack_max]]
}
set handle [open $build_dir/skew_registers.txt w]
puts -nonewline $handle [join $skewed \n]
close $handle
puts "skew: [llength $skewed] start registers clocked later"

# the flop whose output a pin reads, through buffers that serve it alone
proc flop_behind {iterm} {
  set current $iterm
  while {1} {
    set net [$current getNet]
    if {$net eq "NULL"} {
      return [list "NULL" $current]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return [list "NULL" $current]
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list $inst $current]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list "NULL" $current]
    }
    set current $input
  }
}

# Give each chain that ends on an added flop its original last flop back as the flop at its scan output. Added at the
# end of chain 17, the wait counter's flop became a port register, and its later clock broke the skew at the port
# registers. The added flops now sit ahead of the original last flop, as the method allows ("before its scan_out").
set restitched 0
set restitched_nets {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
  lassign [flop_behind [[$driver getInst] findITerm A]] last_new head
  if {$last_new eq "NULL" || ![added $last_new]} continue
  # walk back over the added flops to the first chain flop that the start had
  set first_new $last_new
  set original "NULL"
  while {1} {
    lassign [flop_behind [$first_new findITerm SCD]] previous pin
    if {$previous eq "NULL"} break
    if {![added $previous]} {
      set original $previous
      break
    }
    set first_new $previous
  }
  if {$original eq "NULL"} {
    utl::error FLW 42 "skew: no start flop ahead of the added flops that end [$bterm getName]"
  }
  set before_original [[$original findITerm SCD] getNet]
  set original_q [[$original findITerm Q] getNet]
  set last_q [[$last_new findITerm Q] getNet]
  set first_scd [$first_new findITerm SCD]
  set original_scd [$original findITerm SCD]
  # the first added flop's scan input may sit behind buffers that serve it alone; move the pin at their head
  lassign [flop_behind $first_scd] unused first_head
  # the router must take every net whose pins change, though no cell moves
  foreach net [list [$first_head getNet] $before_original $original_q $last_q] {
    dict set restitched_nets [$net getName] 1
  }
  $first_head disconnect
  $first_head connect $before_original
  $original_scd disconnect
  $original_scd connect $last_q
  $head disconnect
  $head connect $original_q
  incr restitched
  puts "skew: [$bterm getName] driven again by [$original getName], the added flops [$first_new getName] to\
    [$last_new getName] ahead of it"
}
puts "skew: $restitched chains given their original last flop back"

# hold at the scan inputs of the added flops, which the later clock and the new order shift
set hold_cell sg13g2_buf_1
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![added $inst] || [$inst findITerm SCD] eq "NULL"} continue
  set pin [sta::find_pin [$inst getName]/SCD]
  for {set count 0} {$count < 4 && [get_property $pin slack_min] < $hold_margin} {incr count} {
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location [pin_location $pin] \
      -buffer_name eco_output_status_hold -net_name eco_output_status_hold_net
    incr hold_buffers
  }
}
puts "skew: $hold_buffers hold buffers at the scan inputs of added flops"

# Loads over the fanout limit on nets that the edit joined, and slews over the limit behind added gates. Loads of
# added cells that took a start buffer's net past eight (19 on one) move to a buffer of their own, and an added gate
# whose long wire breaks the slew limit gets a buffer at its output.
set fanout_limit 8
set fanout_cell sg13g2_buf_4
set fanouts 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
  set edit_loads {}
  set start_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_antenna* [$master getName]] || [string match sg13g2_tie* [$master getName]]} continue
    if {[added [$iterm getInst]]} {
      lappend edit_loads $iterm
    } else {
      lappend start_loads $iterm
    }
  }
  set count [expr {[llength $edit_loads] + [llength $start_loads]}]
  if {$count <= $fanout_limit || ![llength $edit_loads]} continue
  # Each buffer takes up to eight loads, added ones first: the new flops' scan enables and resets had joined the
  # nearest taps of those trees, 25 loads on one. A start load moves only where added ones are too few.
  set candidates [concat $edit_loads $start_loads]
  set moved_start 0
  while {$count > $fanout_limit} {
    set size [expr {min($fanout_limit, $count - $fanout_limit + 1)}]
    set size [expr {max($size, 2)}]
    set moving [lrange $candidates 0 [expr {$size - 1}]]
    set candidates [lrange $candidates $size end]
    set x 0.0
    set y 0.0
    foreach iterm $moving {
      if {$iterm in $start_loads} {
        incr moved_start
      }
      lassign [$iterm getAvgXY] found px py
      set x [expr {$x + [um $px] / [llength $moving]}]
      set y [expr {$y + [um $py] / [llength $moving]}]
    }
    insert_buffer -buffer_cell $fanout_cell \
      -load_pins [lmap iterm $moving {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
      -location [list $x $y] -buffer_name eco_output_status_fanout -net_name eco_output_status_fanout_net
    incr fanouts
    set count [expr {$count - [llength $moving] + 1}]
  }
  puts "skew: [$net getName] had [expr {[llength $edit_loads] + [llength $start_loads]}] loads, now $count,\
    $moved_start start loads moved"
}
puts "skew: $fanouts nets over the fanout limit given a buffer"

set slew_cell sg13g2_buf_8
set slews 0
set buffered {}
report_check_types -max_slew -violators -scenes slow -digits 4 > $reports/eco_skew_slew.rpt
set handle [open $reports/eco_skew_slew.rpt]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [get_full_name $net] in $buffered} continue
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq "" || [sta::sta_to_db_pin $driver] eq "NULL" || ![added [[sta::sta_to_db_pin $driver] getInst]]} continue
  lappend buffered [get_full_name $net]
  insert_buffer -buffer_cell $slew_cell -net $net -location [pin_location $driver] \
    -buffer_name eco_output_status_load -net_name eco_output_status_load_net
  incr slews
}
close $handle
puts "skew: $slews nets of added gates over the slew limit given a buffer"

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
foreach name [dict keys $restitched_nets] {
  dict set touched $name 1
}
set handle [open $build_dir/skew_nets.txt w]
puts -nonewline $handle [join [dict keys $touched] \n]
close $handle
puts "skew: [llength $changed] cells changed, [dict size $touched] nets to route again"
write_stage skew_edit
puts "skew: done in [expr {([clock seconds] - $start) / 60}] min"
