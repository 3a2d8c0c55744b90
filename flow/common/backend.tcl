# Back-end procedures

# load a database with both corners and the constraints as built
proc load_stage {odb} {
  read_db $odb
  read_timing_libraries
  restrict_cells
  set_parasitics_model
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# give every group of up to fanout loads of a tie net a tie cell of its own
# With a bin size, groups are formed inside square bins of that size, since a group in row order can span the whole
# die at the top. Without one, loads are grouped in row order.
proc split_tie_nets {fanout {bin 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue

    # order the loads by row, then along it
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {$bin > 0} {
          set box [$iterm getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $y $x $iterm]
      }
    }
    if {[llength $loads] <= $fanout} continue
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

    # cut the loads into groups
    set groups {}
    if {$bin > 0} {
      set size [expr {round($bin * $dbu)}]
      set bins {}
      foreach load $loads {
        lassign $load y x
        dict lappend bins [expr {$y / $size}],[expr {$x / $size}] $load
      }
      dict for {key members} $bins {
        for {set first 0} {$first < [llength $members]} {incr first $fanout} {
          lappend groups [lrange $members $first [expr {$first + $fanout - 1}]]
        }
      }
      lassign [lindex $groups 0 0] y x
      $inst setLocation $x $y
    } else {
      for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        lappend groups [lrange $loads $first [expr {$first + $fanout - 1}]]
      }
    }

    # keep the first group on the old cell and move each other group to a new one
    foreach group [lrange $groups 1 end] {
      set tie [odb::dbInst_create $block $master tie_split$split]
      set tie_net [odb::dbNet_create $block tie_split_net$split]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $tie_net
      }
      lassign [lindex $group 0] y x
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr split
    }
  }
  puts "ties: $split tie cells added"
}

# delay the branch behind a clock gate by buffers ahead of its clock pin
proc delay_clock_gate {name cell count} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 11 "no clock gate $name"
  }
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [string map {\\ {} [ _ ] _ . _} $name]_skew$index
    insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin $name/CLK]] -location [list [um $x] [um $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
  }
  puts "cts: $count $cell ahead of $name"
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names [$inst getName]
  }
  return $names
}

# setup repair without the rebuffer strings it leaves
# Setup repair can string dozens of rebuffer cells on one net. Remove them and size again without new buffers.
# remove_buffers with no names would strip every buffer, the clock tree too, so it runs only on a found list. It
# crashes while global routes exist (in grt::GlobalRouter::removeNet), so this serves placed databases only.
proc repair_setup {} {
  global setup_margin repair_utilization
  set existing {}
  foreach name [instance_names] {
    if {[string match rebuffer* $name]} {
      dict set existing $name 1
    }
  }
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
  set rebuffers {}
  foreach name [instance_names] {
    if {[string match rebuffer* $name] && ![dict exists $existing $name]} {
      lappend rebuffers $name
    }
  }
  if {[llength $rebuffers]} {
    puts "repair: removing [llength $rebuffers] rebuffer cells"
    remove_buffers {*}$rebuffers
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization -skip_buffering
  }
}

# standard-cell area without fill, and the area of the named instances
proc cell_area {{names {}}} {
  set block [ord::get_db_block]
  set area 0.0
  if {[llength $names]} {
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
      }
    }
    return $area
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# slack summary at both corners, in the log and in reports/STAGE_timing.txt
proc report_stage {stage} {
  global build_dir
  set reports $build_dir/reports
  file mkdir $reports
  report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $reports/${stage}_setup.rpt
  report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $reports/${stage}_hold.rpt
  report_checks -scenes slow -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -format end \
    -slack_max 0 > $reports/${stage}_setup_endpoints.rpt
  report_checks -scenes fast -path_delay min -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -format end \
    -slack_max 0 > $reports/${stage}_hold_endpoints.rpt

  set lines {}
  foreach corner {slow fast} {
    set setup [expr {1e9 * [sta::worst_slack_scene $corner max]}]
    set setup_total [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner max]}]
    set hold [expr {1e9 * [sta::worst_slack_scene $corner min]}]
    set hold_total [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner min]}]
    lappend lines [format "%s: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
      $stage $corner $setup $setup_total $hold $hold_total]
  }
  lappend lines [format "%s: cell area %.0f um2, %d instances" $stage [cell_area] [llength [[ord::get_db_block] getInsts]]]
  set handle [open $reports/${stage}_timing.txt w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}

# parasitics from the kit's extraction rules, scaled per corner
# The rules give nominal wires. Capacitance is scaled by 1.12 for max RC and 0.88 for min RC, the spread that the
# sign-off extraction applies to these rules, so that the flow and sign-off read the same loads.
proc extract_corners {stem corners loaded} {
  global kit
  set rules [file dirname $kit]/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  array set scale {slow 1.12 typ 1.0 fast 0.88}
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  write_spef $stem.spef
  set handle [open $stem.spef]
  set text [read $handle]
  close $handle
  foreach corner $corners {
    set handle [open ${stem}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale($corner) PF"]
    close $handle
  }
  foreach corner $loaded {
    read_spef -corner $corner ${stem}_$corner.spef
  }
  file delete $stem.spef
}

# the clock arrival at a pin at the slow corner, midway between early and late
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk slow]} {
    return ""
  }
  return [dict get $arrival clk slow]
}

# the mean register latency that the partition's views stage measured
proc register_latency {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {mean_register_latency_ns ([0-9.]+)} $text -> latency]} {
    utl::error FLW 14 "no mean register latency in $path"
  }
  return [expr {$latency * 1e-9}]
}
