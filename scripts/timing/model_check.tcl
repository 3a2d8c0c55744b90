# Partition model against flat timing
set corner $::env(MODEL_CHECK_CORNER)
set side $::env(MODEL_CHECK_SIDE)
set out_dir $::env(MODEL_CHECK_OUT)
file mkdir $out_dir
set stem $out_dir/model_check_$corner
set failures {}
source [file join [file dirname [info script]] annotation.tcl]

proc note {line} {
  puts "model_check: $line"
}

proc fail {line} {
  lappend ::failures $line
  puts "model_check: FAIL $line"
}

proc stop {} {
  puts "model_check: FAIL the $::side side of the $::corner check did not run"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    return ""
  }
  return $::env($name)
}

proc ns {seconds} {
  return [format %.6f [expr {1e9 * $seconds}]]
}

# a pin property in ns, or "" where no path gives one
proc timing {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc worst {values side} {
  set values [lmap value $values {expr {$value eq "" ? [continue] : $value}}]
  return [expr {[llength $values] ? [tcl::mathfunc::$side {*}$values] : ""}]
}

# check the inputs
set libraries [setting MODEL_CHECK_LIBERTY]
set model [setting MODEL_CHECK_MODEL]
set top [setting MODEL_CHECK_TOP]
set top_netlist [setting MODEL_CHECK_TOP_NETLIST]
set top_spef [setting MODEL_CHECK_TOP_SPEF]
set block [setting MODEL_CHECK_BLOCK]
set block_netlist [setting MODEL_CHECK_BLOCK_NETLIST]
set block_spef [setting MODEL_CHECK_BLOCK_SPEF]
set sdc [setting MODEL_CHECK_SDC]
set mode [expr {[info exists ::env(MODEL_CHECK_MODE)] ? $::env(MODEL_CHECK_MODE) : "func"}]
if {$side ni {model flat}} {
  fail "MODEL_CHECK_SIDE is '$side', not model or flat"
}
foreach path [list {*}$libraries $model $top_netlist $top_spef $block_netlist $block_spef $sdc] {
  if {$path ne "" && ![file readable $path]} {
    fail "input $path is missing"
  }
}
if {[llength $failures]} {
  stop
}
note "$side side at the $corner corner, mode $mode"
# Path searches between the two unrelated clocks repeat this for every pin.
suppress_msg 1010

if {[catch {

  # link the top, with the partition as its model or as its netlist
  foreach library $libraries {
    read_liberty $library
  }
  if {$side eq "model"} {
    read_liberty $model
  } else {
    read_verilog $block_netlist
  }
  read_verilog $top_netlist
  if {![link_design $top]} {
    fail "$top does not link"
    stop
  }
  set copies {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $block} {
      lappend copies [get_full_name $cell]
    }
  }
  if {![llength $copies]} {
    fail "$top holds no copy of $block"
    stop
  }
  note "copies of $block: [join $copies {, }]"

  # read the parasitics, the top first
  # A copy's port net joins the top's network there, so the copies must come after the top.
  sta::redirect_string_begin
  read_spef $top_spef
  if {$side eq "flat"} {
    foreach copy $copies {
      read_spef -path $copy $block_spef
    }
  }
  set log [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
  if {[llength $warnings]} {
    fail "reading the parasitics gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
    stop
  }
  set annotation [parasitic_annotation]
  if {[llength [dict get $annotation unannotated]] || [llength [dict get $annotation partial]]} {
    fail "[llength [dict get $annotation unannotated]] drivers and [llength [dict get $annotation partial]] loads\
      lack parasitics"
    stop
  }

  # read the constraints as sign-off does at this corner
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) [expr {[info exists ::env(MODEL_CHECK_CORNER_NAME)] ? $::env(MODEL_CHECK_CORNER_NAME) \
    : $corner}]
  set ::env(SIGNOFF_ROLE) $corner
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  note "timing the $side side"

  # measure every pin of every copy
  # An input gives the worst setup and hold slack of the paths through it, which in the flat netlist is the worst
  # at the first cells inside the copy. An output gives the arrival at the top's cells that it drives.
  set rows {}
  foreach copy $copies {
    set clock_arrival ""
    if {$side eq "model"} {
      foreach pin [get_pins $copy/*] {
        if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
          set clock_arrival [timing $pin arrival_max_rise]
        }
      }
    }
    foreach pin [get_pins $copy/*] {
      set name [string range [get_full_name $pin] [string length $copy/] end]
      set direction [get_property $pin direction]
      if {$direction eq "input" && $side eq "model"} {
        if {[sta::is_clock $pin]} continue
        set margins {}
        foreach delay {max min} {
          set end [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
          lappend margins [expr {$end ne "" && [$end is_check] ? [ns [$end margin]] : ""}]
        }
        lappend rows [list $copy $name input [timing $pin slack_max] [timing $pin slack_min] {*}$margins]
      } elseif {$direction eq "input"} {
        set loads {}
        foreach load [get_pins -quiet -of_objects [get_nets -quiet $copy/$name]] {
          if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
            lappend loads $load
          }
        }
        lappend rows [list $copy $name input [worst [lmap load $loads {timing $load slack_max}] min] \
          [worst [lmap load $loads {timing $load slack_min}] min] [llength $loads]]
      } elseif {$direction eq "output"} {
        set loads {}
        foreach net [get_nets -quiet -of_objects $pin] {
          foreach load [get_pins -quiet -of_objects $net] {
            if {[string first $copy/ [get_full_name $load]] != 0 && ![get_property $load is_hierarchical]
              && [get_property $load direction] eq "input"} {
              lappend loads $load
            }
          }
        }
        set late [worst [concat {*}[lmap load $loads {
          list [timing $load arrival_max_rise] [timing $load arrival_max_fall]
        }]] max]
        set early [worst [concat {*}[lmap load $loads {
          list [timing $load arrival_min_rise] [timing $load arrival_min_fall]
        }]] min]
        set row [list $copy $name output $late $early [llength $loads]]
        if {$side eq "model"} {
          set at_pin [worst [list [timing $pin arrival_max_rise] [timing $pin arrival_max_fall]] max]
          set clock_to_output [expr {$at_pin eq "" || $clock_arrival eq "" ? "" : $at_pin - $clock_arrival}]
          lappend row [expr {$clock_to_output eq "" ? "" : [format %.6f $clock_to_output]}]
        }
        lappend rows $row
      }
    }
  }
  note "[llength $rows] pins of [llength $copies] copies measured"

} message]} {
  fail "stopped: $message"
  stop
}

# keep the model side for the flat side
if {$side eq "model"} {
  set handle [open ${stem}_model.tsv w]
  puts $handle "# $model in $top at the $corner corner, mode $mode: copy, pin, kind, values"
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
  note "model side kept in ${stem}_model.tsv"
  exit 0
}

# pair the flat side with the model side
if {![file readable ${stem}_model.tsv]} {
  fail "${stem}_model.tsv is missing, so the model side has not run"
  stop
}
set handle [open ${stem}_model.tsv]
set measured {}
foreach line [split [read $handle] \n] {
  if {[string index $line 0] eq "#" && [string first "# $model in $top " $line] != 0} {
    fail "${stem}_model.tsv was measured on another model: $line"
    stop
  }
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set row [split $line \t]
  dict set measured [lindex $row 0]/[lindex $row 1] [lrange $row 2 end]
}
close $handle

# The difference is signed so that a positive one means the model is optimistic: it gives more setup or hold
# slack at an input, or an output that arrives later for setup or earlier for hold, than the flat netlist.
set comparisons {}
set missing {}
set compared 0
foreach row $rows {
  lassign $row copy name kind
  # the model side leaves out the clock pins
  if {![dict exists $measured $copy/$name]} continue
  set other [dict get $measured $copy/$name]
  if {$kind eq "input"} {
    lassign [lrange $row 3 4] flat_setup flat_hold
    lassign [lrange $other 1 4] model_setup model_hold setup_margin hold_margin
    foreach check {setup hold} model_slack [list $model_setup $model_hold] flat_slack [list $flat_setup $flat_hold] \
      margin [list $setup_margin $hold_margin] {
      if {$model_slack eq "" && $flat_slack eq ""} continue
      if {$model_slack eq "" || $flat_slack eq ""} {
        lappend missing "$copy/$name $check: [expr {$model_slack eq "" ? "no model path" : "no flat path"}]"
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      set flat_margin [expr {$margin eq "" ? "" : $margin + $difference}]
      lappend comparisons [list "input $check" $name $copy $difference $margin $flat_margin]
      incr compared
    }
  } else {
    lassign [lrange $row 3 4] flat_late flat_early
    lassign [lrange $other 1 4] model_late model_early loads clock_to_output
    foreach check {late early} model_arrival [list $model_late $model_early] \
      flat_arrival [list $flat_late $flat_early] {
      if {$model_arrival eq "" || $flat_arrival eq ""} {
        if {$model_arrival ne "" || $flat_arrival ne ""} {
          lappend missing "$copy/$name $check arrival on one side only"
        }
        continue
      }
      set difference [expr {$check eq "late" ? $flat_arrival - $model_arrival : $model_arrival - $flat_arrival}]
      set flat_clock_to_output [expr {$clock_to_output eq "" ? "" : $clock_to_output + $flat_arrival - $model_arrival}]
      lappend comparisons [list "output $check" $name $copy $difference $clock_to_output $flat_clock_to_output]
      incr compared
    }
  }
}
if {!$compared} {
  fail "no pin of $block could be compared"
  stop
}

# summarize by check and by port
proc value {number} {
  if {$number eq ""} {
    return -
  }
  return [format %.3f $number]
}
set lines {}
lappend lines "partition model against flat timing, $corner corner, mode $mode"
lappend lines "model: $model in $top ($top_netlist, $top_spef)"
lappend lines "flat: $block_netlist with $block_spef in each of [join $copies {, }]"
lappend lines "A positive difference means the model is optimistic: more setup or hold slack at an input, or a later"
lappend lines "(setup) or earlier (hold) arrival at the top's cells behind an output, than the flat netlist gives."
lappend lines ""
set largest [lindex [lsort -real -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3])}
}}} $comparisons] 0]
lassign $largest check name copy difference
lappend lines [format "largest difference at %s: %+.3f ns, %s of %s (%s)" $corner $difference $check $name $copy]
lappend lines ""
lappend lines [format "%-16s %6s %27s %27s" check pins "most optimistic (ns, pin)" "most pessimistic (ns, pin)"]
foreach check {"input setup" "input hold" "output late" "output early"} {
  set members [lsearch -all -inline -index 0 $comparisons $check]
  if {![llength $members]} continue
  set sorted [lsort -real -index 3 $members]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  lappend lines [format "%-16s %6d %+8.3f %-18s %+8.3f %-18s" $check [llength $members] [lindex $high 3] \
    [lindex $high 1] [lindex $low 3] [lindex $low 1]]
}
lappend lines ""
lappend lines "Each pin at the copy where the model is most optimistic. For inputs, the model's constraint and the"
lappend lines "flat constraint that gives the flat slack; for outputs, the model's clock-to-output in the top and the"
lappend lines "flat one."
lappend lines [format "%-16s %-14s %-8s %10s %10s %10s" check pin copy "diff (ns)" model flat]
foreach check {"input setup" "input hold" "output late" "output early"} {
  set by_pin {}
  foreach comparison [lsearch -all -inline -index 0 $comparisons $check] {
    set name [lindex $comparison 1]
    if {![dict exists $by_pin $name] || [lindex $comparison 3] > [lindex [dict get $by_pin $name] 3]} {
      dict set by_pin $name $comparison
    }
  }
  foreach name [lsort -dictionary [dict keys $by_pin]] {
    lassign [dict get $by_pin $name] check name copy difference model_value flat_value
    lappend lines [format "%-16s %-14s %-8s %+10.3f %10s %10s" $check $name $copy $difference [value $model_value] \
      [value $flat_value]]
  }
}
if {[llength $missing]} {
  lappend lines ""
  lappend lines "pins timed on one side only ([llength $missing]):"
  foreach item $missing {
    lappend lines "  $item"
  }
}
set handle [open $stem.txt w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 12] \n]
note "$compared comparisons, report in $stem.txt"
