# Flat timing across the hierarchy
source [file join [file dirname [info script]] annotation.tcl]
source [file join [file dirname [info script]] flat_link.tcl]
set corner $::env(FLAT_CORNER)
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]
set mode [setting FLAT_MODE func]
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# Function keeps the report names that other places read, and any other mode adds its name.
set stem [expr {$mode eq "func" ? "$out_dir/flat_timing_$corner" : "$out_dir/flat_timing_${mode}_$corner"}]
set summary {}
set failures {}

proc note {line} {
  lappend ::summary $line
  puts "flat_timing: $line"
}

proc fail {line} {
  lappend ::failures $line
  puts "flat_timing: FAIL $line"
}

proc finish {} {
  set handle [open $::stem.txt w]
  puts $handle [join $::summary \n]
  puts $handle ""
  foreach line $::failures {
    puts $handle "FAIL $line"
  }
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  puts $handle "flat timing $::mode $::corner $::check: $verdict"
  close $handle
  puts "flat_timing: $verdict, summary in $::stem.txt"
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# check the inputs before reading any
flat_settings
set sdc [setting FLAT_SDC]
note "corner $corner ($check), mode $mode, top $top, partition $block"

if {[catch {

  # link both levels with their parasitics
  link_flat [list $sdc]

  # read the constraints as sign-off does at this corner
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) [setting FLAT_CORNER_NAME $corner]
  set ::env(SIGNOFF_ROLE) $corner
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set sdc_error [catch {read_sdc $sdc} sdc_message]
  set sdc_log [sta::redirect_string_end]
  puts -nonewline $sdc_log
  if {$sdc_error} {
    fail "$sdc stops: $sdc_message"
    finish
  }
  set sdc_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_log]
  if {[llength $sdc_warnings]} {
    fail "$sdc gave [llength $sdc_warnings] warnings, the first: [lindex $sdc_warnings 0]"
  }
  set_propagated_clock [all_clocks]

  # compare the mean clock arrival of all registers with that of the top's own
  # The SDC's port budgets count from the mean over every register of this flat netlist, the copies' included. The
  # top's sign-off run sees the copies as blocks and counts only the top's registers, so both means are printed.
  foreach clock [expr {[info commands ::clock_arrival::measure] eq "" ? {} : [all_clocks]}] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    set all {}
    set own {}
    dict for {pin corners} $pins {
      set time [expr {1e9 * [lindex [dict values $corners] 0]}]
      lappend all $time
      if {[owner [get_full_name $pin]] eq "top"} {
        lappend own $time
      }
    }
    if {![llength $all]} continue
    set line [format "clock %s mean arrival %.3f ns over %d registers" $name \
      [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all]]
    if {[llength $own]} {
      append line [format ", %.3f ns over the top's own %d" [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] \
        [llength $own]]
    }
    note $line
  }

  # sort the leaf cells by owner
  foreach part [list top {*}$copies] {
    set cells($part) {}
  }
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
      lappend cells([owner [get_full_name $cell]]) $cell
    }
  }
  note "leaf cells: [join [lmap part [list top {*}$copies] {format "%s %d" $part [llength $cells($part)]}] {, }]"
  foreach copy $copies {
    if {![llength $cells($copy)]} {
      fail "$copy holds no cells, so $block_netlist was not linked into it"
    }
  }

  # group the paths by where they start and end
  set top_starts [concat $cells(top) [all_inputs]]
  set top_ends [concat $cells(top) [all_outputs]]
  group_path -name top_only -from $top_starts -to $top_ends
  foreach copy $copies {
    group_path -name inside -from $cells($copy) -to $cells($copy)
    group_path -name top_to_partition -from $top_starts -to $cells($copy)
    group_path -name partition_to_top -from $cells($copy) -to $top_ends
    set others {}
    foreach other $copies {
      if {$other ne $copy} {
        lappend others {*}$cells($other)
      }
    }
    if {[llength $others]} {
      group_path -name between_partitions -from $cells($copy) -to $others
    }
  }
  set groups {inside top_to_partition partition_to_top top_only between_partitions}
  set required {inside top_to_partition partition_to_top top_only}

  # measure each group
  puts "flat_timing: timing the $check paths of [llength $groups] groups"
  set report ${stem}_paths.rpt
  file delete $report
  set rows {}
  set worst_overall ""
  foreach group $groups {
    set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 100000000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      if {$group in $required} {
        fail "no $check paths in group $group"
      }
      continue
    }
    set worst ""
    set total 0.0
    set violations 0
    set by_copy {}
    set strays 0
    foreach end $ends {
      set slack [get_property $end slack]
      set from [owner [get_full_name [get_property $end startpoint]]]
      set to [owner [get_full_name [get_property $end endpoint]]]
      set expected [expr {$from eq "top" ? ($to eq "top" ? "top_only" : "top_to_partition")
        : ($to eq "top" ? "partition_to_top" : ($to eq $from ? "inside" : "between_partitions"))}]
      if {$expected ne $group} {
        incr strays
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr violations
        dict set failing [get_full_name [get_property $end endpoint]] 1
      }
      set part [expr {$to eq "top" ? $from : $to}]
      if {![dict exists $by_copy $part] || $slack < [dict get $by_copy $part]} {
        dict set by_copy $part $slack
      }
    }
    if {$strays} {
      fail "$strays paths in group $group start or end where the group does not"
    }
    if {$worst_overall eq "" || $worst < $worst_overall} {
      set worst_overall $worst
    }
    lappend rows [format "%-20s %9d %10.3f %10.3f %10d   %s" $group [llength $ends] $worst $total $violations \
      [join [lmap {part slack} $by_copy {format "%s %.3f" $part $slack}] {, }]]
    if {$worst < 0} {
      fail [format "group %s has %d violating endpoints, worst %s slack %.3f ns" $group $violations $check $worst]
    }
    report_checks -path_delay $delay -path_group [list $group] -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $report
  }
  note ""
  note [format "%-20s %9s %10s %10s %10s   %s" group endpoints "WNS (ns)" "TNS (ns)" violating "worst by copy"]
  foreach row $rows {
    note $row
  }
  if {$worst_overall ne ""} {
    note "violating endpoints in all: [expr {[info exists failing] ? [dict size $failing] : 0}], worst slack\
      [format %.3f $worst_overall] ns"
  }
  note "the 20 worst paths of each group are in $report"

  # make sure no path escaped the groups
  foreach group [sta::path_group_names] {
    if {$group in $groups} continue
    set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
    if {[llength $ends]} {
      fail "paths left in the default group '$group', from [get_full_name [get_property [lindex $ends 0] startpoint]]"
    }
  }

  # find the worst path through every scan port of the copies
  # Shift is the mode that runs the chains, so every crossing of a copy's scan port must be timed there and must fall
  # in a group between the levels.
  if {$mode eq "shift"} {
    set crossing_groups {top_to_partition partition_to_top between_partitions}
    set scan_report ${stem}_scan.rpt
    set handle [open $scan_report w]
    puts $handle [format "%-22s %-18s %9s   %s" "scan port" group slack "start -> end"]
    set crossings 0
    set worst_in ""
    set worst_out ""
    foreach copy $copies {
      foreach pin [get_pins -quiet [list $copy/scan_in* $copy/scan_out*]] {
        set name [get_full_name $pin]
        set ends [find_timing_paths -path_delay $delay -through $pin -path_group $crossing_groups \
          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          set elsewhere [find_timing_paths -path_delay $delay -through $pin -group_path_count 1]
          if {[llength $elsewhere]} {
            fail "the $check paths through $name fall outside the groups [join $crossing_groups {, }]"
          } else {
            fail "no $check path crosses $name in shift"
          }
          continue
        }
        incr crossings
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        set group [expr {[owner $from] eq "top" ? "top_to_partition"
          : ([owner $to] eq "top" ? "partition_to_top" : "between_partitions")}]
        puts $handle [format "%-22s %-18s %9.3f   %s -> %s" $name $group $slack $from $to]
        set side [expr {[string match */scan_in* $name] ? "worst_in" : "worst_out"}]
        if {[set $side] eq "" || $slack < [lindex [set $side] 0]} {
          set $side [list $slack $name]
        }
      }
    }
    puts $handle ""
    close $handle
    foreach copy $copies {
      foreach pin [get_pins -quiet [list $copy/scan_in* $copy/scan_out*]] {
        report_checks -path_delay $delay -through $pin -format full_clock_expanded -fields {slew cap fanout} \
          -digits 3 >> $scan_report
      }
    }
    if {!$crossings} {
      fail "no scan port of a copy is timed in shift"
    }
    note ""
    note "scan crossings timed for $check: $crossings, each listed with its worst path in $scan_report"
    foreach {side direction} {worst_in "into the copies" worst_out "out of the copies"} {
      if {[set $side] ne ""} {
        note [format "  worst %s %.3f ns, through %s" $direction {*}[set $side]]
      }
    }
  }

} message]} {
  fail "stopped: $message"
}
finish
