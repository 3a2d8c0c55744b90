# Clock arrival at the port registers
source [file join [file dirname [info script]] annotation.tcl]
source [file join [file dirname [info script]] flat_link.tcl]
set level $::env(SKEW_LEVEL)
set corner $::env(SKEW_CORNER)
set out_dir $::env(SKEW_OUT)
file mkdir $out_dir
set stem $out_dir/port_skew_${level}_$corner
set summary {}
set failures {}

proc note {line} {
  lappend ::summary $line
  puts "port_skew: $line"
}

proc fail {line} {
  lappend ::failures $line
  puts "port_skew: FAIL $line"
}

proc finish {} {
  set handle [open $::stem.txt w]
  puts $handle [join $::summary \n]
  puts $handle ""
  foreach line $::failures {
    puts $handle "FAIL $line"
  }
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  puts $handle "port skew $::level $::corner: $verdict"
  close $handle
  puts "port_skew: $verdict, report in $::stem.txt"
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc ns {seconds} {
  set text [format %.3f [expr {1e9 * $seconds}]]
  if {$text eq "-0.000"} {
    return 0.000
  }
  return $text
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Keep the first port that reaches a register, and count the others.
proc add_port_register {instance via} {
  if {[dict exists $::port_registers $instance]} {
    lassign [dict get $::port_registers $instance] first others
    dict set ::port_registers $instance [list $first [incr others]]
  } else {
    dict set ::port_registers $instance [list $via 0]
  }
}

proc clock_tree_path {library} {
  set handle [open $library]
  set text [read $handle]
  close $handle
  set found {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*} $side]
    append pattern {values\s*\(\s*"([-0-9.eE+]+)"}
    if {[regexp $pattern $text -> value]} {
      dict set found $side $value
    }
  }
  return $found
}

# check the inputs
set sdc $::env(SKEW_SDC)
set mode [expr {[info exists ::env(SKEW_MODE)] ? $::env(SKEW_MODE) : "func"}]
set view_of {}
note "level $level, corner $corner, mode $mode"
if {$level eq "flat"} {
  flat_settings
  note "netlists $top_netlist and $block_netlist, constraints $sdc"
} else {
  set libraries $::env(SKEW_LIBERTY)
  set database $::env(SKEW_ODB)
  set parasitics $::env(SKEW_SPEF)
  set block_views [expr {[info exists ::env(SKEW_BLOCK_VIEWS)] ? $::env(SKEW_BLOCK_VIEWS) : ""}]
  note "database $database, parasitics $parasitics, constraints $sdc"
  foreach path [list {*}$libraries $database $parasitics $sdc] {
    if {![file readable $path]} {
      fail "input $path is missing"
    }
  }
  foreach pair $block_views {
    lassign [split $pair =] block view
    if {![file readable $view]} {
      fail "view $view of $block is missing"
    }
    dict set view_of $block $view
  }
}
if {[llength $failures]} {
  finish
}

if {[catch {

  # load the flat netlist, or the layout, at one corner
  if {$level eq "flat"} {
    link_flat [list $sdc]
  } else {
    foreach library $libraries {
      read_liberty $library
    }
    read_db $database
    read_spef $parasitics
    set annotation [parasitic_annotation]
    dict with annotation {
      note "annotation: [llength $unannotated] loaded drivers and [llength $partial] loads without parasitics"
      if {[llength $unannotated] || [llength $partial] || [llength $unread]} {
        fail "parasitics are missing for [llength $unannotated] drivers and [llength $partial] loads\
          ([llength $unread] report lines unread), the first: [lindex [concat $unannotated $partial $unread] 0]"
      }
    }
  }

  # read the constraints as sign-off does at this corner
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) [expr {[info exists ::env(SKEW_CORNER_NAME)] ? $::env(SKEW_CORNER_NAME) : $corner}]
  set ::env(SIGNOFF_ROLE) $corner
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[info commands ::clock_arrival::latencies] eq ""} {
    fail "$sdc did not load the clock arrival procedures of /opt/signoff/sdc.tcl"
    finish
  }

  # measure every register's clock arrival
  # The arrival of a register is midway between its early and late latency, and clock gates and macros are no
  # registers, exactly as the SDC's port budgets count them.
  set blocks [::clock_arrival::macros]

  # The flat netlist has no database, so its memories are found by their Liberty cells.
  if {$level eq "flat"} {
    foreach cell [get_lib_cells */*] {
      if {[get_property $cell is_memory]} {
        lappend blocks [get_name $cell]
      }
    }
  }
  set arrivals [::clock_arrival::latencies $blocks]
  set clock_of {}
  dict for {clock pins} $arrivals {
    dict for {pin corners} $pins {
      dict set clock_of [get_full_name [$pin instance]] [list $clock [lindex [dict values $corners] 0]]
    }
  }
  note "registers: [dict size $clock_of] in [dict size $arrivals] clocks, macros left out: [lsort -unique $blocks]"
  if {![dict size $clock_of]} {
    fail "no register has a propagated clock"
    finish
  }

  # find the registers behind the ports
  set port_registers {}
  foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      add_port_register [get_full_name [$pin instance]] [get_full_name $port]
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      add_port_register [get_full_name [$pin instance]] [get_full_name $port]
    }
  }

  # find the registers behind the pins of hardened blocks
  foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {![dict exists $view_of $master]} continue
    foreach pin [get_pins -of_objects $instance] {
      set name [get_full_name $pin]
      if {[sta::is_clock $pin]} {
        dict set block_clock $name $master
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set found [get_fanin -to $pin -startpoints_only -flat]
      } elseif {$direction eq "output"} {
        set found [get_fanout -from $pin -endpoints_only -flat]
      } else {
        continue
      }
      foreach other $found {
        add_port_register [get_full_name [$other instance]] $name
      }
    }
  }

  # keep the registers, and report each clock against its mean
  set clocks {}
  dict for {instance record} $port_registers {
    if {![dict exists $clock_of $instance]} continue
    lassign [dict get $clock_of $instance] clock time
    dict lappend clocks $clock [list $time $instance {*}$record]
  }
  set rows {}
  set worst_overall 0.0
  dict for {clock pins} $arrivals {
    set times [lmap time [dict values $pins] {lindex [dict values $time] 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set period [expr {[get_property [get_clocks $clock] period] * 1e-9}]

    # Sign-off's clocks check allows 2% of the period or 300 ps, and 3% or 500 ps in a level with macros. The larger
    # of the two binds, as its reports show (0.5 ns at 8.695 ns, 1.5 ns at 50 ns), so the same is used here.
    if {[llength $blocks]} {
      set limit [expr {max(0.03 * $period, 500e-12)}]
      set rule "the larger of 3% of the period and 500 ps, with macros"
    } else {
      set limit [expr {max(0.02 * $period, 300e-12)}]
      set rule "the larger of 2% of the period and 300 ps"
    }
    set entries {}
    if {[dict exists $clocks $clock]} {
      set entries [dict get $clocks $clock]
    }

    # add the blocks' registers as their views give them
    # A view gives the earliest and latest register of the block after its clock pin, so both stand in the list.
    if {[info exists block_clock]} {
      dict for {pin master} $block_clock {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set at_pin [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $at_pin $clock]} continue
        set pin_time [lindex [dict values [dict get $at_pin $clock]] 0]
        set tree [clock_tree_path [dict get $view_of $master]]
        if {[dict size $tree] != 2} {
          fail "[dict get $view_of $master] gives no clock tree path for $master"
          continue
        }
        foreach side {min max} {
          lappend entries [list [expr {$pin_time + 1e-9 * [dict get $tree $side]}] "$pin ($side of view)" \
            "$pin + [dict get $tree $side] ns" 0]
        }
      }
    }
    if {![llength $entries]} {
      note "clock $clock: no port registers, mean arrival [ns $mean] ns over [llength $times] registers"
      continue
    }

    # report each port register's distance from the mean
    set entries [lsort -real -index 0 $entries]
    set low [lindex $entries 0 0]
    set high [lindex $entries end 0]
    set port_mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
    set worst 0.0
    set over 0
    foreach entry $entries {
      lassign $entry time instance via others
      set distance [expr {abs($time - $mean)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $limit} {
        incr over
      }
      set ports [expr {$others ? "$via and $others more" : $via}]
      lappend rows [format "%-6s %-58s %9s %9s   %s" $clock $instance [ns $time] [ns [expr {$time - $mean}]] $ports]
    }
    set worst_overall [expr {max($worst_overall, $worst)}]
    note ""
    note "clock $clock, period [ns $period] ns, limit [ns $limit] ns ($rule)"
    note "  registers [llength $times], mean arrival [ns $mean] ns"
    note "  port registers [llength $entries], mean [ns $port_mean] ns, min [ns $low] ns, max [ns $high] ns,\
      spread [ns [expr {$high - $low}]] ns"
    note "  port skew (largest distance from the mean) [ns $worst] ns, $over over the limit"
    if {$over} {
      fail "$over port registers of $clock are more than [ns $limit] ns from the mean arrival [ns $mean] ns,\
        the worst by [ns $worst] ns"
    }
  }
  if {![llength $rows]} {
    fail "no register launches to or captures from a port"
  }
  note ""
  note "port skew $level $corner: [ns $worst_overall] ns"
  set handle [open ${stem}_registers.rpt w]
  puts $handle [format "%-6s %-58s %9s %9s   %s" clock register "arrival" "from mean" "port or pin"]
  puts $handle [join $rows \n]
  close $handle
  note "each port register is listed in ${stem}_registers.rpt"

  # compare each copy's mean clock arrival with the top's own
  # The flow clocks both levels together at the slow corner, so the 50 ps limit binds there alone and the other
  # corners are reported.
  if {$level eq "flat"} {
    set offset_limit 50e-12
    set binding [expr {$corner eq "slow"}]
    set compared 0
    dict for {clock pins} $arrivals {
      set parts {}
      dict for {pin corners} $pins {
        dict lappend parts [owner [get_full_name $pin]] [lindex [dict values $corners] 0]
      }
      if {![dict exists $parts top] || [dict size $parts] == 1} {
        note ""
        note "clock $clock reaches registers of [join [dict keys $parts] {, }] only, so it has no inter-level offset"
        continue
      }
      incr compared
      set top_mean [mean [dict get $parts top]]
      note ""
      set heading "inter-level clock offset of $clock (copy's mean less the top's mean), limit [ns $offset_limit] ns"
      if {!$binding} {
        append heading " at the slow corner, reported only here"
      }
      note $heading
      note [format "  %-12s %9s %10s %12s" part registers "mean (ns)" "offset (ns)"]
      note [format "  %-12s %9d %10s" top [llength [dict get $parts top]] [ns $top_mean]]
      set all {}
      set offsets {}
      foreach copy [list {*}$copies "all copies"] {
        if {$copy eq "all copies"} {
          set times $all
        } elseif {[dict exists $parts $copy]} {
          set times [dict get $parts $copy]
          lappend all {*}$times
        } else {
          fail "$clock reaches no register of $copy"
          continue
        }
        set offset [expr {[mean $times] - $top_mean}]
        note [format "  %-12s %9d %10s %12s" $copy [llength $times] [ns [mean $times]] [ns $offset]]
        lappend offsets $copy $offset
        if {$binding && abs($offset) > $offset_limit} {
          set where [expr {$copy eq "all copies" ? "over all copies" : "at $copy"}]
          fail "inter-level clock offset of $clock $where is [ns $offset] ns, beyond [ns $offset_limit] ns"
        }
      }
      set per_copy [lmap {copy offset} [lrange $offsets 0 end-2] {format "%s %s ns" $copy [ns $offset]}]
      note "inter-level clock offset $corner: [ns [lindex $offsets end]] ns ($clock), [join $per_copy {, }]"
    }
    if {!$compared} {
      fail "no clock reaches registers of both the top and a copy"
    }
  }

} message]} {
  fail "stopped: $message"
}
finish
