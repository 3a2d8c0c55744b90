# Clock nets and endpoint slacks of the start database
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl

# load the start database with its extracted wires
load_stage $::env(START_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_STEM)_$corner.spef
}

# register clock arrivals at both corners
set fanout_limit 8
set handle [open $::env(CLOCK_TABLE) w]
puts $handle "net\tclock\tloads\tregisters\tx\ty\tslow_ns\tfast_ns\tdriver"
foreach clock_name {clk pclk} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  puts [format "clock_nets: %s mean register arrival %.3f ns slow, %.3f ns fast" $clock_name \
    [expr {[dict get $means slow] * 1e9}] [expr {[dict get $means fast] * 1e9}]]
  puts $handle [format "#mean\t%s\t0\t%d\t0\t0\t%.4f\t%.4f\t-" $clock_name [dict size $pins] \
    [expr {[dict get $means slow] * 1e9}] [expr {[dict get $means fast] * 1e9}]]

  # group the register pins by their net
  set groups {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups [$net getName] $corners
  }

  # walk the ungated tree from the port and list every buffered net with room
  set pending [list [[[ord::get_db_block] findBTerm $clock_name] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $loads >= $fanout_limit} continue
    lassign [[$driver getInst] getLocation] x y
    set slow ""
    set fast ""
    if {[dict exists $groups [$net getName]]} {
      set slow_values {}
      set fast_values {}
      foreach corners [dict get $groups [$net getName]] {
        lappend slow_values [dict get $corners slow]
        lappend fast_values [dict get $corners fast]
      }
      set slow [expr {[tcl::mathop::+ {*}$slow_values] / [llength $slow_values] * 1e9}]
      set fast [expr {[tcl::mathop::+ {*}$fast_values] / [llength $fast_values] * 1e9}]
    } else {
      # a net without registers is judged by the arrival at its driver's output
      set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrival $clock_name slow]} continue
      set slow [expr {[dict get $arrival $clock_name slow] * 1e9}]
      set fast [expr {[dict get $arrival $clock_name fast] * 1e9}]
    }
    puts $handle [format "%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.4f\t%.4f\t%s" [$net getName] $clock_name $loads \
      [expr {[dict exists $groups [$net getName]] ? [llength [dict get $groups [$net getName]]] : 0}] \
      [um $x] [um $y] $slow $fast [[$driver getInst] getName]]
  }
}
close $handle
puts "clock_nets: table in $::env(CLOCK_TABLE)"

# endpoints near a miss, so that repair leaves alone what the start already had
set handle [open $::env(ENDPOINT_TABLE) w]
puts $handle "check\tendpoint\tslack_ns"
foreach {check scene limit} {setup slow 0.3 hold fast 0.15} {
  set count 0
  foreach path_end [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -scenes $scene \
      -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    puts $handle [format "%s\t%s\t%.4f" $check [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
    incr count
  }
  puts "start: $count $check endpoints under $limit ns"
}
close $handle

# the latest arrival and the setup slack at every net's driver at the slow corner, for placing the added cells
set handle [open $::env(ARRIVAL_TABLE) w]
puts $handle "net\tarrival_ns\tslack_ns"
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$pin eq "NULL"} continue
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall} {
    if {![catch {get_property $pin $property} value] && [string is double -strict $value]} {
      lappend arrivals $value
    }
  }
  set slack [get_property $pin slack_max]
  if {[llength $arrivals] && [string is double -strict $slack]} {
    puts $handle [format "%s\t%.4f\t%.4f" [$net getName] [tcl::mathfunc::max {*}$arrivals] $slack]
  }
}
close $handle
report_stage eco_start
