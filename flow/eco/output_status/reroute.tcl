# Routing of changed nets

# OpenROAD is held to four threads on this machine, whatever the level's route_threads say.
set eco_threads 4

# read net names, one a line
proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not -exact $names {}]
}

# route the named nets again and repair antennas, writing reports/STAGE_*.rpt
proc reroute {names stage} {
  global reports antenna_cell antenna_rounds eco_threads signal_layers clock_layers route_adjustments

  # drop the old wires of every changed net
  set block [ord::get_db_block]
  set dropped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  puts "$stage: old wires of $dropped of [llength $names] changed nets dropped"

  # Route globally from scratch, as the base ECO stage does: the incremental mode stopped with RSZ-0074 (run 015).
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -congestion_report_file $reports/${stage}_congestion.rpt

  # route in detail and repair antennas
  set_thread_count $eco_threads
  detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  set round 0
  while {[set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]] > 0 && $round < $antenna_rounds} {
    incr round
    puts "$stage: antenna round $round on $antennas nets"
    repair_antennas $antenna_cell -iterations 3
    check_placement -verbose
    detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  }
  puts "$stage: $antennas antenna nets left after $round repair rounds"

  # count the router's markers
  set markers 0
  if {[file exists $reports/${stage}_drc.rpt]} {
    set handle [open $reports/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "$stage: $markers DRC markers"
  if {$markers > 0} {
    utl::error FLW 40 "$stage: $markers DRC markers after detailed routing, see $reports/${stage}_drc.rpt"
  }
  global_connect
}
