# Legal places for the added cells
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl
set reports $build_dir/reports
file mkdir $reports

# load the edited database
load_stage $build_dir/edit.odb
global_connect

# read the added cells
set handle [open $build_dir/new_cells.txt]
set added {}
foreach name [split [string trim [read $handle]] \n] {
  dict set added $name 1
}
close $handle

# legalize with every start cell locked
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "place: [llength $locked] start cells locked, [dict size $added] cells to place"
detailed_placement {*}$placement_options
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# list where the added cells landed
set handle [open $reports/eco_place_cells.rpt w]
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $handle [format "%-60s %-18s %10.2f %10.2f" $name [[$inst getMaster] getName] [um $x] [um $y]]
}
close $handle

# mend fanout, load and slew on the nets that the edit touched, and setup on the edit's paths, before routing
# The change set comes as synthesis left it: a decode gate of the register port drove 30 new loads, far new loads on
# start nets broke the load limit, and the counters' carry chains are single-size gates. Every other net is held
# with dont_touch, so that the repair only works on the nets of added cells. repair_design cannot buffer a net whose loads are
# held (RSZ-3006), so start cells stay free for it and any that it sizes get their own size back. repair_timing
# then runs with start cells held as well; it crashed in the global router's incremental update on the routed top
# (run 015), and here no global route is loaded. The maximum wire length of the base flow is left out: cut at
# 400 um, the long touched nets took 629 buffers.
set touched_names {}
set handle [open $build_dir/touched_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set touched_names $name 1
}
close $handle
# Only nets that an added cell drives are free. A start net that the edit touched keeps its buffers as the start
# has them: repaired as a whole, the touched APB data nets got a buffer 1 mm from their input buffers.
proc added_driver {net} {
  global added
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [dict exists $added [[$iterm getInst] getName]]
    }
  }
  return 0
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  if {[dict exists $touched_names [$net getName]] && [added_driver $net]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set start_masters {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] 1
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] 1
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $repair_utilization
set restored 0
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    incr restored
  }
}
puts "place: repair_design done, $restored start cells given their size back"
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
# The margin is the base flow's before routing (0.4 ns): the edit's long new wires read 0.3 to 1.2 ns slower after
# routing and extraction than on placement estimates. Pin swaps, cloning and buffer removal would rewire held nets
# (ODB-0372), so they are left out.
repair_timing -setup -setup_margin 0.4 -max_utilization $repair_utilization -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    dict set added [$inst getName] 1
    incr repair_cells
  }
}
foreach net [$block getNets] {
  if {![dict exists $before_nets [$net getName]]} {
    dict set touched_names [$net getName] 1
  }
}
puts "place: the repair added $repair_cells cells on touched nets, [llength $held_nets] nets and\
  [llength $held_cells] start cells held"

# legalize the repaired cells again
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement {*}$placement_options
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
report_stage eco_place

# the lists of added cells and touched nets, with what the repair added
set handle [open $build_dir/new_cells.txt w]
puts -nonewline $handle [join [lmap name [dict keys $added] {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}] \n]
close $handle
set handle [open $build_dir/touched_nets.txt w]
puts -nonewline $handle [join [lmap name [dict keys $touched_names] {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}] \n]
close $handle

write_stage place
write_verilog $build_dir/place.v
