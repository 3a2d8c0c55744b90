# Top clock tree and repair
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/top/backend.tcl

# load the placement with ideal clocks
read_db $build_dir/place.odb
read_timing_libraries
restrict_cells
set_parasitics_model
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# take the partitions and memories off the clock
# The tree builder takes a hardened block for a sink at its centre, so with the partitions on the net it spreads
# the tree over the whole die. They join the built tree by hand below.
set clock_net [$block findNet clk]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# root buffer where the clock leaves the channel
# The clock crosses the channel unbuffered (about 1 mm on the upper layers), since no cell may stand there.
set port [$block findBTerm clk]
set port_box [$port getBBox]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set spine_bottom 0
foreach iterm $macro_pins {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] getName] eq $partition_master && [$box yMin] < $die_middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set root_x [expr {[$port_box xMin] / $dbu}]
set root_y [expr {$spine_bottom / $dbu + 2 * 3.78}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
$root setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
$root setPlacementStatus PLACED
detailed_placement {*}$placement_options
$root setPlacementStatus FIRM
set_dont_touch [get_nets clk]

# build the register tree below the root
# The tree builder moves a buffer that falls on a placement blockage to the blockage's edge. The channel and keep-out
# blockages span the core, so that sent trunk buffers to the die's edge, with latencies up to 11 ns. Blockages are
# ignored here, and the few buffers that land on a partition are moved to their loads below.
# Each net gets a tree of its own, and the gates' branches are balanced by buffers ahead of each gate below. The tree
# builder's own balancing across the gates put 319 delay buffers below the gates, which took the registers to 6.3 ns
# and left the framer gates' enables 2.8 ns short of their early clock.
set tree_nets [list clock_root_net pclk]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_gate_cells} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend tree_nets [$net getName]
    }
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -dont_use_dummy_load -no_obstruction_aware

# pull tree buffers back to their loads
# The tree builder drops some buffers onto the partitions or into the margin at the die's edge, far from their
# loads, and legalizing them from there leaves long clock wires. Move each such buffer to the middle of its loads,
# leaves first.
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
proc misplaced {x y} {
  global outlines core
  if {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]} {
    return 1
  }
  foreach outline $outlines {
    lassign $outline x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}
set moved 0
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {![misplaced $x $y]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getLocation]
      }
    }
    set middle_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    if {![misplaced $middle_x $middle_y]} {
      $inst setLocation $middle_x $middle_y
      incr moved
    }
  }
}
puts "cts: $moved tree buffers moved to their loads"
detailed_placement {*}$placement_options

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement {*}$placement_options
estimate_parasitics -placement

# split tree nets above Liberty's fanout of 8
# The tree builder's H-tree can leave its first buffer driving more sinks than it clusters (16 on table_clk_regs,
# a net of 60 sinks), so each group of 8 loads gets a buffer of its own beside them.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if {[llength $loads] <= $cts_cluster_size} continue
  for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
    set group [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
    set places [lmap pin $group {[[sta::sta_to_db_pin $pin] getInst] getLocation}]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $group]}]
    set buffer [$inst getName]_split$first
    insert_buffer -buffer_cell [lindex $cts_buffers end] -load_pins $group -location [list [um $x] [um $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
  }
  incr split
}
if {$split} {
  detailed_placement {*}$placement_options
  estimate_parasitics -placement
}
puts "cts: $split tree nets split to a fanout of $cts_cluster_size"
source $flow_dir/top/clock_gates.tcl
source $flow_dir/top/clock_macros.tcl

# legalize the tree
estimate_parasitics -placement
repair_clock_nets
detailed_placement {*}$placement_options
estimate_parasitics -placement
report_clock_skew -setup -digits 3
report_stage cts_tree

# repair slews and setup
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length -max_utilization $repair_utilization
repair_setup
detailed_placement {*}$placement_options
estimate_parasitics -placement

# repair hold with buffers
foreach name [instance_names] {
  set existing($name) 1
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
set hold_buffers {}
foreach name [instance_names] {
  if {![info exists existing($name)]} {
    lappend hold_buffers $name
  }
}
detailed_placement {*}$placement_options
check_placement -verbose
estimate_parasitics -placement

# check the hold buffers' share of cell area
set hold_area [cell_area $hold_buffers]
set total_area [cell_area]
set handle [open $build_dir/reports/hold_buffers.txt w]
puts $handle [join $hold_buffers \n]
close $handle
puts [format "cts: %d hold buffers, %.0f um2, %.1f%% of cell area %.0f um2" \
  [llength $hold_buffers] $hold_area [expr {100.0 * $hold_area / $total_area}] $total_area]
if {$hold_area > $hold_buffer_share * $total_area} {
  utl::warn FLW 10 "hold buffers exceed [expr {100 * $hold_buffer_share}]% of cell area"
}

global_connect
write_stage cts
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_stage cts
