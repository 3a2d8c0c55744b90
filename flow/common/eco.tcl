# Timing ECO on the routed database
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl

# Each round runs in a session of its own on the parasitics that the previous one wrote, because extract_parasitics
# rewrites the router's patches as diagonal wires, which the router then refuses (DRT-1010).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source [expr {$round == 1 ? "route" : "eco"}]

# load the routed database and its parasitics
load_stage $build_dir/$source.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${source}_$corner.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
report_stage eco_${round}_before

proc placement_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}

# repair against the extracted parasitics
# Hold repair keeps a wide setup margin and leaves out the smallest buffer here. The new buffers' wires are only
# estimated, and sg13g2_buf_1 hold buffers on an input shared with a memory's enable cost that path 0.47 ns once
# extracted.
remove_fillers
set before [placement_record]
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $repair_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization -skip_buffering
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {4 * $setup_margin}] \
  -max_utilization $repair_utilization
unset_dont_use [get_lib_cells */sg13g2_buf_1]

# legalize with only new and resized cells free to move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$placement_options
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# drop the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Route globally from scratch, which takes seconds. Incremental global routing failed to rebuild the routes of
# nets that an earlier round had changed (RSZ-0074).
puts "eco: round $round rerouting [dict size $touched] nets"
global_route -congestion_iterations 100 -congestion_report_file $reports/eco_congestion.rpt

# route the changed nets and repair antennas
set_thread_count $route_threads
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set repairs 0
while {[check_antennas -report_file $reports/eco_antenna.rpt] > 0 && $repairs < $antenna_rounds} {
  incr repairs
  repair_antennas $antenna_cell -iterations 3
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set_thread_count 4
global_connect

# save before extraction, then time the new wires
write_stage eco
extract_corners $build_dir/eco [list slow fast] [list slow fast]
report_stage eco_$round

# run another round while violations remain
set setup [sta::worst_slack_scene slow max]
set hold [sta::worst_slack_scene fast min]
if {($setup < 0 || $hold < 0) && $round < $eco_rounds} {
  puts "eco: starting round [expr {$round + 1}]"
  set ::env(ECO_ROUND) [expr {$round + 1}]
  exec openroad -no_splash -exit [info script] >@ stdout 2>@ stderr
}
