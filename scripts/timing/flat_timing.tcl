# Flat timing across the hierarchy
set corner $::env(FLAT_CORNER)
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set stem $out_dir/flat_timing_$corner
set summary {}
set failures {}
source [file join [file dirname [info script]] annotation.tcl]

proc note {line} {
  lappend ::summary $line
  puts "flat_timing: $line"
}

proc fail {line} {
  lappend ::failures $line
  puts "flat_timing: FAIL $line"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc finish {} {
  set handle [open $::stem.txt w]
  puts $handle [join $::summary \n]
  puts $handle ""
  foreach line $::failures {
    puts $handle "FAIL $line"
  }
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  puts $handle "flat timing $::corner $::check: $verdict"
  close $handle
  puts "flat_timing: $verdict, summary in $::stem.txt"
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# The printed name of a pin owned by a copy starts with the copy's path.
proc owner {name} {
  foreach copy $::copies {
    if {[string first $copy/ $name] == 0} {
      return $copy
    }
  }
  return top
}

proc spef_design {path} {
  set handle [open $path]
  set design ""
  for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} break
  }
  close $handle
  return $design
}

# check the inputs before reading any
set libraries [setting FLAT_LIBERTY]
set top [setting FLAT_TOP]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set block [setting FLAT_BLOCK]
set block_netlist [setting FLAT_BLOCK_NETLIST]
set block_spef [setting FLAT_BLOCK_SPEF]
set sdc [setting FLAT_SDC]
set expected_copies [setting FLAT_COPIES]
set mode [setting FLAT_MODE func]
note "corner $corner ($check), mode $mode, top $top, partition $block"
foreach path [list {*}$libraries $block_netlist $top_netlist $top_spef $block_spef $sdc] {
  if {![file readable $path]} {
    fail "input $path is missing"
  }
}
if {[llength $failures]} {
  finish
}

if {[catch {

  # link both netlists
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $block_netlist
  read_verilog $top_netlist
  if {![link_design $top]} {
    fail "$top does not link"
    finish
  }

  # find the copies of the partition
  set copies {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $block} {
      lappend copies [get_full_name $cell]
    }
  }
  note "copies of $block: [join $copies {, }]"
  if {[llength $copies] != $expected_copies} {
    fail "$top holds [llength $copies] copies of $block, $expected_copies expected"
    finish
  }

  # pair every copy with its parasitics
  foreach copy $copies {
    set copy_spef($copy) $block_spef
  }
  foreach pair [expr {[info exists ::env(FLAT_COPY_SPEF)] ? $::env(FLAT_COPY_SPEF) : ""}] {
    lassign [split $pair =] copy path
    if {$copy ni $copies} {
      fail "FLAT_COPY_SPEF names $copy, which is no copy of $block"
    } elseif {![file readable $path]} {
      fail "input $path is missing"
    }
    set copy_spef($copy) $path
  }
  set design [spef_design $top_spef]
  if {$design ne $top} {
    fail "$top_spef was written for '$design', not for $top"
  }
  foreach copy $copies {
    set design [spef_design $copy_spef($copy)]
    if {$design ne $block} {
      fail "$copy_spef($copy) was written for '$design', not for $copy ($block)"
    }
  }
  if {[llength $failures]} {
    finish
  }

  # read the parasitics, the top first
  # A net of the top that enters a copy owns one network. The top's D_NET replaces whatever that net held, and a
  # copy's port net joins the network already there, so the copies must come after the top.
  sta::redirect_string_begin
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $copy_spef($copy)
  }
  set spef_log [sta::redirect_string_end]
  set spef_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $spef_log]
  note "parasitics: $top_spef for $top, [join [lmap copy $copies {format "%s for %s" $copy_spef($copy) $copy}] {, }]"
  if {[llength $spef_warnings]} {
    fail "reading the parasitics gave [llength $spef_warnings] warnings, the first: [lindex $spef_warnings 0]"
  }

  # list every driver whose loads lack parasitics
  set annotation [parasitic_annotation]
  set handle [open ${stem}_parasitics.rpt w]
  foreach {key title} {
    unloaded "drivers without parasitics that drive no load"
    unannotated "loaded drivers without parasitics"
    partial "loads without parasitics"
    unread "unread report lines"
  } {
    puts $handle "# $title ([llength [dict get $annotation $key]])\n[join [dict get $annotation $key] \n]"
  }
  puts $handle "# warnings while reading ([llength $spef_warnings])\n[join [lrange $spef_warnings 0 199] \n]"
  close $handle
  dict with annotation {
    note "annotation: [llength $unannotated] loaded drivers and [llength $partial] loads without parasitics,\
      [llength $unloaded] drivers without loads left out"
    if {[llength $unannotated] || [llength $partial]} {
      fail "[llength $unannotated] drivers and [llength $partial] loads lack parasitics (${stem}_parasitics.rpt)"
    }
    if {[llength $unread]} {
      fail "[llength $unread] lines of the annotation report are not understood, the first: [lindex $unread 0]"
    }
  }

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

} message]} {
  fail "stopped: $message"
}
finish
