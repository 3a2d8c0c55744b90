# Timing repair of the routed edit
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl
set start [clock seconds]
set reports $build_dir/reports

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}
file mkdir $reports

# load the routed edit and its parasitics
# A first round starts from the routed edit and its extraction, a second from the first's routes and extraction.
set round [expr {[info exists ::env(REPAIR_ROUND)] ? $::env(REPAIR_ROUND) : 1}]
set from [expr {$round == 1 ? "route" : "repair"}]
load_stage $build_dir/$from.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${from}_$corner.spef
}
set block [ord::get_db_block]
report_stage eco_repair${round}_before

# read the start's endpoints near a miss
set start_slack {}
set handle [open $build_dir/start_endpoints.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] check name slack
  dict set start_slack $check $name $slack
}
close $handle

# the cells of the edit
set edit_cells {}
foreach name [read_lines $build_dir/new_cells.txt] {
  dict set edit_cells $name 1
}
# An endpoint is the edit's to mend if the start did not have it near a miss or had it with more slack, whether or not
# its worst path passes the edit: the new wires beside a start net add to its coupling, and on the spine that took
# 0.33 ns from a path of the output stage. A change under 5 ps is taken as the extraction's noise.
set setup_goal 0.1
set noise 0.005
proc made_worse {check name slack} {
  global start_slack noise
  if {![dict exists $start_slack $check $name]} {
    return 1
  }
  return [expr {$slack < [dict get $start_slack $check $name] - $noise}]
}

# record each cell's master, location and orientation
proc placement_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [um $x] [um $y]]
}

proc size_cell {inst cell} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
}

set before [placement_record]
set resized {}

# buffer drivers near their load limit, as the base ECO stage does
set load_cell sg13g2_buf_2
set load_share 0.90
report_check_types -max_capacitance -scenes slow -max_count 100000 -digits 5 > $reports/eco_repair${round}_capacitance.rpt
set handle [open $reports/eco_repair${round}_capacitance.rpt]
set listed 0
set loaded {}
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ } $line -> name limit load]} {
    incr listed
    if {$load > $load_share * $limit} {
      lappend loaded $name
    }
  }
}
close $handle
if {$listed == 0} {
  utl::error FLW 41 "no pin loads read from $reports/eco_repair${round}_capacitance.rpt"
}
# A buffer of the edit that is over its limit is sized up instead, since another small buffer at its pin would drive
# the same long wire.
foreach name $loaded {
  set pin [sta::find_pin $name]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[string match eco_output_status* [$inst getName]] && [regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]
      && $size < 8} {
    size_cell $inst sg13g2_buf_8
    continue
  }
  insert_buffer -buffer_cell $load_cell -net [get_nets -of_objects $pin] -location [pin_location $pin] \
    -buffer_name eco_output_status_load -net_name eco_output_status_load_net
}
puts "repair: [llength $loaded] outputs over [expr {round(100 * $load_share)}]% of their load limit buffered"

# Judge the rest on the extraction where no net gained a buffer above, and on placement estimates, which the resizer
# keeps up to date as cells change, where one did: the extracted wires of such a net still hold its old loads, and
# made every later choice wrong. On estimates the edit's long wires read up to 0.9 ns faster than extracted, so a
# round judged on them found three endpoints of the dozen that missed.
if {[llength $loaded]} {
  estimate_parasitics -placement
  set setup_goal $setup_margin
}

# setup endpoints under the goal that the edit made worse
proc late_endpoints {} {
  global setup_goal
  set late {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_goal -group_path_count 1000 \
      -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    if {[made_worse setup $name [expr {[$path_end slack] * 1e9}]]} {
      lappend late $name
    }
  }
  return $late
}

# New registers take no later clock here. Buffers ahead of their leaves met setup in an earlier trial, but clocked
# the stall counter 2 ns late, which broke the port-register skew, removal from the reset and hold from sc_ready.
# The counter now sits at its port instead (the edit's placement).


# size up the added gates of setup paths that the edit slowed
# repair_timing crashes on this routed top (run 015), so each added gate of the worst path to an endpoint tries the
# larger approved sizes of its function, and keeps the one that gives the endpoint the most slack. Start cells keep
# their size, so that none has to move to a wider site.
set family_sizes {}
foreach cell $approved_cells {
  if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $cell -> family size]} {
    dict lappend family_sizes $family [list $size $cell]
  }
}
set late [late_endpoints]
# Paths go stale once a cell is replaced, so each endpoint's path is found afresh and read into names first.
foreach endpoint_name $late {
  set endpoint [expr {[llength [get_ports -quiet $endpoint_name]] ? [get_ports $endpoint_name] : [get_pins $endpoint_name]}]
  set gates {}
  # The path begins at the launching register's clock pin, which is passed over with the register itself.
  foreach pin [[[lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0] path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [get_property $pin direction] ne "output"} continue
    set inst [$db_pin getInst]
    if {[$inst findITerm CLK] ne "NULL" || [$inst getName] in $gates || ![dict exists $edit_cells [$inst getName]]} continue
    lappend gates [$inst getName]
  }
  set start_slack_ns [get_property $endpoint slack_max]
  foreach gate $gates {
    set inst [$block findInst $gate]
    set cell [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $cell -> family size] || ![dict exists $family_sizes $family]} continue
    set best_cell $cell
    set best [get_property $endpoint slack_max]
    foreach option [lsort -integer -index 0 [dict get $family_sizes $family]] {
      lassign $option option_size option_cell
      if {$option_size <= $size} continue
      size_cell $inst $option_cell
      set trial [get_property $endpoint slack_max]
      if {$trial > $best + 1e-4} {
        set best $trial
        set best_cell $option_cell
      }
    }
    size_cell $inst $best_cell
    if {$best_cell ne $cell} {
      set first [expr {[dict exists $resized $gate] ? [lindex [dict get $resized $gate] 0] : $cell}]
      dict set resized $gate [list $first $best_cell]
    }
  }
  puts [format "repair: %s setup %.3f ns, %.3f ns after sizing" $endpoint_name $start_slack_ns \
    [get_property $endpoint slack_max]]
}
puts "repair: [llength $late] setup endpoints the edit slowed, [dict size $resized] gates resized"

# give the late load of a heavily loaded net a buffer of its own beside the driver, and a weak added gate that drives
# a long wire on a late path a strong buffer at its output
# Single-size gates of the wait counter's flag (nand3b_1, a21oi_2) drove 0.05 to 0.06 pF across the lanes' FIFOs
# with 0.5 to 0.7 ns of slew, which no size of theirs mends.
set heavy_load 0.15e-12
set wire_load 0.035e-12
set split_cell sg13g2_buf_4
set wire_cell sg13g2_buf_8
set split_reach 100.0
set splits 0
set drivers 0
foreach endpoint_name [late_endpoints] {
  set endpoint [expr {[llength [get_ports -quiet $endpoint_name]] ? [get_ports $endpoint_name] : [get_pins $endpoint_name]}]
  if {[get_property $endpoint slack_max] >= $setup_goal} continue
  set pins [[[lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0] path] pins]
  set candidates {}
  set weak {}
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set pin [lindex $pins $index]
    if {[sta::is_clock $pin] || [get_property $pin direction] ne "output"} continue
    set db_pin [sta::sta_to_db_pin $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$db_pin eq "NULL" || ![llength $net]} continue
    set load [lindex $pins [expr {$index + 1}]]
    if {[sta::sta_to_db_pin $load] eq "NULL"} continue
    set capacitance [$net capacitance [sta::find_scene slow] max]
    set inst [$db_pin getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $edit_cells [$inst getName]] && $capacitance > $wire_load && [$inst findITerm CLK] eq "NULL"
        && ![regexp {^sg13g2_buf_(4|8|16)$} $master]} {
      lappend weak [get_full_name $pin]
      continue
    }
    if {[llength [get_pins -of_objects $net -filter "direction==input"]] >= 2 && $capacitance > $heavy_load} {
      lappend candidates [list [get_full_name $pin] [get_full_name $load]]
    }
  }
  # The new nets carry no parasitics until the next extraction, so a split is judged by distance, not by slack, and
  # comes after the sizing, which it would otherwise mislead.
  foreach candidate $candidates {
    lassign $candidate driver_name load_name
    lassign [pin_location [sta::find_pin $driver_name]] driver_x driver_y
    lassign [pin_location [sta::find_pin $load_name]] load_x load_y
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) < $split_reach} continue
    insert_buffer -buffer_cell $split_cell -load_pins [list [sta::find_pin $load_name]] \
      -location [list $driver_x $driver_y] -buffer_name eco_output_status_load -net_name eco_output_status_load_net
    incr splits
  }
  foreach driver_name $weak {
    set pin [sta::find_pin $driver_name]
    insert_buffer -buffer_cell $wire_cell -net [get_nets -of_objects $pin] -location [pin_location $pin] \
      -buffer_name eco_output_status_load -net_name eco_output_status_load_net
    incr drivers
  }
}
puts "repair: $splits late loads given a buffer of their own, $drivers weak added gates given a buffer at their output"

# delay endpoints that the edit brought short of hold, as the base ECO stage does
set hold_cell sg13g2_buf_1
set hold_chain 3
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 1000 \
    -endpoint_path_count 1] {
  set name [get_full_name [$path_end pin]]
  if {[sta::sta_to_db_pin [$path_end pin]] eq "NULL"} continue
  if {[made_worse hold $name [expr {[$path_end slack] * 1e9}]]} {
    lappend endpoints $name
  }
}
set added 0
foreach name $endpoints {
  set pin [sta::find_pin $name]
  for {set count 0} {$count < $hold_chain && [get_property $pin slack_min] < $hold_margin} {incr count} {
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location [pin_location $pin] \
      -buffer_name eco_output_status_hold -net_name eco_output_status_hold_net
    if {[get_property $pin slack_max] < $setup_goal} {
      remove_buffers [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
        -filter "direction==output"]]]
      puts "repair: $name keeps its hold miss, another buffer would break its setup goal"
      break
    }
    incr added
  }
}
puts [format "repair: %d hold buffers on %d endpoints the edit brought under %.3f ns" $added [llength $endpoints] \
  $hold_margin]

# write the resized cells
set handle [open $reports/eco_repair${round}_resized.rpt w]
dict for {name cells} $resized {
  puts $handle "$name [lindex $cells 0] [lindex $cells 1]"
}
close $handle

# legalize with only the new and resized cells free to move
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
set handle [open $build_dir/repair${round}_nets.txt w]
puts -nonewline $handle [join [dict keys $touched] \n]
close $handle
puts "repair: [llength $changed] cells changed, [dict size $touched] nets to route again"
write_stage repair${round}_edit
puts "repair: done in [expr {([clock seconds] - $start) / 60}] min"
