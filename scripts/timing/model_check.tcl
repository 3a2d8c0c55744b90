# Timing models against flat timing
source [file join [file dirname [info script]] annotation.tcl]
source [file join [file dirname [info script]] flat_link.tcl]
set failures {}

proc note {line} {
  puts "model_check: $line"
}

proc fail {line} {
  lappend ::failures $line
  puts "model_check: FAIL $line"
}

proc stop {} {
  puts "model_check: FAIL the $::side side of the $::level check at the $::corner corner did not run"
  exit 1
}

# link_flat calls finish when an input is missing
proc finish {} {
  stop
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

# The worst slack in ns of the paths from, through or to some pins, or "" where no constrained path runs.
# A pin's own slack property is read off the graph, whose required times at a pin inside a copy do not follow the
# capture clock of each path: at u_beam2's first input cell of in_valid it read hold 1.712 ns where the worst hold
# path through that pin has 1.415 ns (run 039). Every slack is therefore that of the worst path, as a path report
# gives it.
proc path_slack {how pins delay} {
  if {![llength $pins]} {
    return ""
  }
  set slacks {}
  foreach end [find_timing_paths -$how $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    lappend slacks [expr {1e9 * [$end slack]}]
  }
  return [worst $slacks min]
}

proc worst {values side} {
  set values [lmap value $values {expr {$value eq "" ? [continue] : $value}}]
  return [expr {[llength $values] ? [tcl::mathfunc::$side {*}$values] : ""}]
}

proc readable {paths} {
  foreach path $paths {
    if {$path ne "" && ![file readable $path]} {
      fail "input $path is missing"
    }
  }
}

set level [setting MODEL_CHECK_LEVEL partition]
set side [setting MODEL_CHECK_SIDE]
set corner [setting MODEL_CHECK_CORNER]
set out_dir [setting MODEL_CHECK_OUT]
set mode [setting MODEL_CHECK_MODE func]
if {$level ni {partition top}} {
  fail "MODEL_CHECK_LEVEL is '$level', not partition or top"
}
if {$side ni {model flat compare}} {
  fail "MODEL_CHECK_SIDE is '$side', not model, flat or compare"
}
if {[llength $failures]} {
  stop
}
file mkdir $out_dir
set stem [expr {$level eq "top" ? "$out_dir/model_check_top_$corner" : "$out_dir/model_check_$corner"}]

# The top's hand-off constraints count the port budgets from registers inside the top, which its model lacks. Both
# sides therefore read a copy without those reference pins, so that every budget counts from the clock port.
proc plain_constraints {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  regsub -all -- {-reference_pin \[get_pins \{[^\}]*\}\] } $text {} text
  regsub -all -line -- {^current_design .*$} $text {} text
  if {[string first -reference_pin $text] >= 0} {
    fail "$sdc keeps a reference pin in a form this check does not take out"
    stop
  }
  set path ${::stem}_$::side.sdc
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  note "constraints $sdc read without reference pins, as $path"
  return $path
}

# The top's constraints count its port budgets from the register nearest the mean clock arrival. With the model,
# as in the top's sign-off, that register is one of the top's; in the flat netlist the partitions' registers count
# too, and the choice fell on a partition register 0.024 ns later at slow in run 022, which moved every path from a
# top input port by that much and read as model error at scan_in. The model side therefore keeps the registers it
# chose, and the flat side counts from the same ones.
proc reference_path {} {
  return ${::stem}_reference.txt
}

proc keep_references {} {
  set lines {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    lappend lines "$clock $pin"
  }
  if {![llength $lines]} {
    fail "the constraints chose no reference register"
    stop
  }
  set handle [open [reference_path] w]
  puts $handle [join $lines \n]
  close $handle
  note "reference registers of the model side: [join $lines {; }], kept in [reference_path]"
}

proc same_references {sdc} {
  if {![file readable [reference_path]]} {
    fail "[reference_path] is missing, so the model side has not chosen the reference registers"
    stop
  }
  set handle [open [reference_path]]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach line $lines {
    if {[llength $line] != 2} {
      fail "[reference_path] holds a line that is not a clock and a pin: '$line'"
      stop
    }
    lassign $line clock pin
    set call "\[at_mean_arrival $clock\]"
    if {[string first $call $text] < 0} {
      fail "$sdc does not call at_mean_arrival for $clock"
      stop
    }
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  if {[regexp {at_mean_arrival} [regsub -all -line {^\s*#.*$} $text {}]]} {
    fail "$sdc calls at_mean_arrival for a clock that the model side did not"
    stop
  }
  set path ${::stem}_$::side.sdc
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  note "constraints $sdc read with the model side's reference registers, as $path"
  return $path
}

proc load_constraints {sdc} {
  if {$::level eq "partition"} {
    set ::env(SIGNOFF_MODE) $::mode
    set ::env(SIGNOFF_CORNER) [setting MODEL_CHECK_CORNER_NAME $::corner]
    set ::env(SIGNOFF_ROLE) $::corner
    set ::clock_tree_built 1
    if {$::side eq "flat"} {
      set sdc [same_references $sdc]
    }
  } else {
    set sdc [plain_constraints $sdc]
  }
  sta::redirect_string_begin
  set stopped [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$stopped} {
    fail "$sdc stops: $message"
    stop
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
  if {[llength $warnings]} {
    fail "$sdc gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
    stop
  }
  if {$::level eq "partition" && $::side eq "model"} {
    keep_references
  }
  set_propagated_clock [all_clocks]
}

# Measure the top's ports
# An input gives its worst setup and hold slack, an output its latest and earliest arrival. Clock ports, ports
# held constant by the constraints and inputs that reach no cell are left out.
proc measure_ports {} {
  set rows {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    set name [get_full_name $port]
    if {[port_unloaded $name]} continue
    if {[get_property $port direction] eq "input"} {
      lappend rows [list $::top $name input [path_slack from $port max] [path_slack from $port min]]
    } else {
      lappend rows [list $::top $name output \
        [worst [list [timing $pin arrival_max_rise] [timing $pin arrival_max_fall]] max] \
        [worst [list [timing $pin arrival_min_rise] [timing $pin arrival_min_fall]] min]]
    }
  }
  return $rows
}

# the model's setup and hold constraint at an input pin
proc margins {pin} {
  set margins {}
  foreach delay {max min} {
    set end [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
    lappend margins [expr {$end ne "" && [$end is_check] ? [ns [$end margin]] : ""}]
  }
  return $margins
}

proc write_side {rows description} {
  set path ${::stem}_$::side.tsv
  set handle [open $path w]
  puts $handle "# $::side: $description at the $::corner corner, mode $::mode"
  puts $handle "# copy, pin, kind, setup slack or late arrival, hold slack or early arrival, arcs of the model"
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
  note "[llength $rows] pins measured, kept in $path"
  return $path
}

proc read_side {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set description "?"
  regexp {^# (.*)$} [lindex $lines 0] -> description
  set rows {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set row [split $line \t]
    dict set rows [lindex $row 0]/[lindex $row 1] $row
  }
  return [list $description $rows]
}

proc value {number} {
  return [expr {$number eq "" ? "-" : [format %.3f $number]}]
}

# Compare a measured side with its reference
# A positive difference means the model is optimistic: more setup or hold slack at an input, or an output that
# arrives later for setup or earlier for hold, than the reference gives.
proc compare {measured_path reference_path} {
  global corner level mode stem
  set optimistic [setting MODEL_CHECK_OPTIMISTIC]
  set pessimistic [setting MODEL_CHECK_PESSIMISTIC]
  readable [list $measured_path $reference_path]
  if {[llength $::failures]} {
    stop
  }
  lassign [read_side $measured_path] measured_description measured
  lassign [read_side $reference_path] reference_description reference

  # pair the pins, counting a pin that one side leaves out as untimed there
  set comparisons {}
  set one_sided {}
  foreach key [lsort -dictionary [dict keys [dict merge $measured $reference]]] {
    set model_row [expr {[dict exists $measured $key] ? [dict get $measured $key] : [dict get $reference $key]}]
    set flat_row [expr {[dict exists $reference $key] ? [dict get $reference $key] : [dict get $measured $key]}]
    lassign $model_row copy name kind
    if {![dict exists $measured $key]} {
      set model_row [lrange $model_row 0 2]
    }
    if {![dict exists $reference $key]} {
      set flat_row [lrange $flat_row 0 2]
    }
    set checks [expr {$kind eq "input" ? {setup hold} : {late early}}]
    foreach check $checks index {3 4} arc_index {5 6} {
      set model_value [lindex $model_row $index]
      set flat_value [lindex $flat_row $index]
      if {$model_value eq "" && $flat_value eq ""} continue
      if {$model_value eq "" || $flat_value eq ""} {
        lappend one_sided "$key $check: [expr {$model_value eq "" ? "timed flat only" : "timed in the model only"}]"
        continue
      }
      if {$check eq "late"} {
        set difference [expr {$flat_value - $model_value}]
      } else {
        set difference [expr {$model_value - $flat_value}]
      }
      set arc [lindex $model_row [expr {$kind eq "input" ? $arc_index : 5}]]
      set shift [expr {$kind eq "input" ? $difference : $flat_value - $model_value}]
      set wanted [expr {$arc eq "" ? "" : $arc + $shift}]
      set excess [expr {max($difference - $optimistic, -$pessimistic - $difference)}]
      lappend comparisons [list "$kind $check" $name $copy $difference $model_value $flat_value $arc $wanted $excess]
    }
  }
  if {![llength $comparisons]} {
    fail "no pin could be compared"
    stop
  }

  # each pin at the copy farthest outside the bounds
  set by_pin {}
  foreach comparison $comparisons {
    set key [lrange $comparison 0 1]
    if {![dict exists $by_pin $key] || [lindex $comparison 8] > [lindex [dict get $by_pin $key] 8]} {
      dict set by_pin $key $comparison
    }
  }
  set outside [lmap comparison $comparisons {expr {[lindex $comparison 8] > 0 ? $comparison : [continue]}}]
  set failing {}
  foreach key [dict keys $by_pin] {
    set comparison [dict get $by_pin $key]
    if {[lindex $comparison 8] > 0} {
      set copies [llength [lsearch -all -exact -index 1 [lsearch -all -inline -exact -index 0 $outside \
        [lindex $key 0]] [lindex $key 1]]]
      lappend failing [concat $comparison $copies]
    }
  }

  # write the report
  set lines {}
  lappend lines "$level model against flat timing, $corner corner, mode $mode"
  lappend lines $measured_description
  lappend lines $reference_description
  lappend lines [format "bounds: at most %.3f ns optimistic and %.3f ns pessimistic at every pin and copy" \
    $optimistic $pessimistic]
  lappend lines "A positive difference means the model is optimistic: more setup or hold slack at an input, or a later"
  lappend lines "(setup) or earlier (hold) arrival behind an output, than flat timing gives."
  lappend lines ""
  set largest [lindex [lsort -real -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3])}
  }}} $comparisons] 0]
  lassign $largest check name copy difference
  lappend lines [format "largest difference at %s: %+.3f ns, %s of %s (%s)" $corner $difference $check $name $copy]
  lappend lines ""
  lappend lines [format "%-14s %6s %27s %27s %8s" check compared "most optimistic (ns, pin)" \
    "most pessimistic (ns, pin)" outside]
  foreach check {"input setup" "input hold" "output late" "output early"} {
    set members [lsearch -all -inline -exact -index 0 $comparisons $check]
    if {![llength $members]} continue
    set sorted [lsort -real -index 3 $members]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    lappend lines [format "%-14s %6d %+8.3f %-18s %+8.3f %-18s %8d" $check [llength $members] [lindex $high 3] \
      [lindex $high 1] [lindex $low 3] [lindex $low 1] [llength [lsearch -all -exact -index 0 $outside $check]]]
  }
  lappend lines ""
  lappend lines "Each pin at the copy farthest outside the bounds, with the compared values (slack or arrival) and, where"
  lappend lines "the model side knows it, the model's arc (setup or hold constraint, clock-to-output) and the arc that"
  lappend lines "would give the flat value."
  lappend lines [format "%-14s %-14s %-8s %9s %9s %9s %9s %9s" check pin copy "diff (ns)" model flat arc "arc wanted"]
  foreach check {"input setup" "input hold" "output late" "output early"} {
    set names [lmap key [dict keys $by_pin] {expr {[lindex $key 0] eq $check ? [lindex $key 1] : [continue]}}]
    foreach name [lsort -dictionary $names] {
      lassign [dict get $by_pin [list $check $name]] check name copy difference model_value flat_value arc wanted
      lappend lines [format "%-14s %-14s %-8s %+9.3f %9s %9s %9s %9s" $check $name $copy $difference \
        [value $model_value] [value $flat_value] [value $arc] [value $wanted]]
    }
  }
  if {[llength $one_sided]} {
    lappend lines ""
    lappend lines "pins timed on one side only ([llength $one_sided]):"
    foreach item $one_sided {
      lappend lines "  $item"
    }
  }
  lappend lines ""
  foreach item $failing {
    lassign $item check name copy difference model_value flat_value arc wanted excess copies
    set where [expr {$level eq "top" ? "" : " at $copy ($copies copies outside the bounds)"}]
    lappend lines [format "FAIL %s %s of %s: model %.3f ns %s%s" $corner $check $name [expr {abs($difference)}] \
      [expr {$difference > 0 ? "optimistic" : "pessimistic"}] $where]
  }
  foreach item $one_sided {
    lappend lines "FAIL $corner $item"
  }
  set pins [llength [lsort -unique [lmap item $failing {lindex $item 1}]]]
  if {[llength $failing] || [llength $one_sided]} {
    set verdict [format "FAIL, %d of %d comparisons outside the bounds at %d %s, %d checks timed on one side only" \
      [llength $outside] [llength $comparisons] $pins [expr {$pins == 1 ? "pin" : "pins"}] [llength $one_sided]]
  } else {
    set verdict "PASS, [llength $comparisons] comparisons within the bounds"
  }
  lappend lines "$level model check $corner: $verdict"
  set handle [open $stem.txt w]
  puts $handle [join $lines \n]
  close $handle

  # print the summary and every failing pin
  puts [join [lrange $lines 0 13] \n]
  foreach line $lines {
    if {[string match "FAIL *" $line]} {
      puts "model_check: $line"
    }
  }
  note "$level model check $corner: $verdict, report in $stem.txt"
  exit [expr {[llength $failing] || [llength $one_sided] ? 1 : 0}]
}

# compare two kept sides
if {$side eq "compare"} {
  compare [setting MODEL_CHECK_MEASURED] [setting MODEL_CHECK_REFERENCE]
}

# check the inputs
set libraries [setting MODEL_CHECK_LIBERTY]
set model [setting MODEL_CHECK_MODEL]
set top [setting MODEL_CHECK_TOP]
set top_netlist [setting MODEL_CHECK_TOP_NETLIST]
set sdc [setting MODEL_CHECK_SDC]
set needed [list {*}$libraries $top_netlist $sdc]
if {$side eq "model"} {
  lappend needed $model
}
if {$side eq "flat" || $level eq "partition"} {
  set top_spef [setting MODEL_CHECK_TOP_SPEF]
  set block [setting MODEL_CHECK_BLOCK]
  set block_netlist [setting MODEL_CHECK_BLOCK_NETLIST]
  set block_spef [setting MODEL_CHECK_BLOCK_SPEF]
  lappend needed $top_spef $block_netlist $block_spef
}
readable $needed
if {[llength $failures]} {
  stop
}
note "$side side of the $level model at the $corner corner, mode $mode"
# Path searches between the two unrelated clocks repeat this for every pin.
suppress_msg 1010

if {[catch {

  # link the flat netlist, the top with every copy of the partition
  if {$side eq "flat"} {
    foreach {name value} [list LIBERTY $libraries TOP $top TOP_NETLIST $top_netlist TOP_SPEF $top_spef BLOCK $block \
      BLOCK_NETLIST $block_netlist BLOCK_SPEF $block_spef COPIES [setting MODEL_CHECK_COPIES]] {
      set ::env(FLAT_$name) $value
    }
    flat_settings
    link_flat
    if {[llength $failures]} {
      stop
    }
    load_constraints $sdc
    note "timing the flat side"
    set description "$top_netlist with $top_spef, $block_netlist with $block_spef in [join $copies {, }]"
  }

  # link the top with the partition as its model
  if {$side eq "model" && $level eq "partition"} {
    foreach library $libraries {
      read_liberty $library
    }
    read_liberty $model
    read_verilog $top_netlist
    if {![link_design $top]} {
      fail "$top does not link"
      stop
    }
    set copies [lmap cell [get_cells *] {
      expr {[get_property $cell ref_name] eq $block ? [get_full_name $cell] : [continue]}
    }]
    if {![llength $copies]} {
      fail "$top holds no copy of $block"
      stop
    }
    note "copies of $block: [join $copies {, }]"
    sta::redirect_string_begin
    read_spef $top_spef
    set log [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
    if {[llength $warnings]} {
      fail "reading $top_spef gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
      stop
    }
    set annotation [parasitic_annotation]
    if {[llength [dict get $annotation unannotated]] || [llength [dict get $annotation partial]]} {
      fail "[llength [dict get $annotation unannotated]] drivers and [llength [dict get $annotation partial]] loads\
        lack parasitics"
      stop
    }
    load_constraints $sdc
    note "timing the model side"
    set description "$model in $top ($top_netlist, $top_spef)"
  }

  # link a wrapper that holds the top's model under the top's port names
  if {$side eq "model" && $level eq "top"} {
    set handle [open $top_netlist]
    set names {}
    set declarations {}
    set header 1
    while {[gets $handle line] >= 0} {
      if {$header} {
        regsub {^\s*module\s+\S+\s*\(?} $line {} line
        foreach item [split [string map {( "" ) "" ; ""} $line] ,] {
          if {[string trim $item] ne ""} {
            lappend names [string trim $item]
          }
        }
        set header [expr {[string first ";" $line] < 0}]
      } elseif {[regexp {^\s*(input|output|inout)\s} $line]} {
        lappend declarations $line
      } elseif {[string trim $line] ne ""} {
        break
      }
    }
    close $handle
    set wrapper ${stem}_wrapper.v
    set handle [open $wrapper w]
    puts $handle "module ${top}_model ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle " $top u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $handle "endmodule"
    close $handle
    note "$wrapper holds $top with [llength $names] ports"

    foreach library $libraries {
      read_liberty $library
    }
    read_liberty $model
    sta::redirect_string_begin
    read_verilog $wrapper
    set linked [link_design ${top}_model]
    set log [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
    if {!$linked || [llength $warnings]} {
      fail "$wrapper does not link cleanly against $model: [lindex [concat $warnings {{}}] 0]"
      stop
    }
    load_constraints $sdc
    note "timing the model side"
    set description "$model in a wrapper with the ports of $top_netlist"
  }

  # measure every pin of every copy
  # An input of a copy gives the worst setup and hold slack of the paths through it, which in the flat netlist is
  # the worst at the first cells inside the copy. An output gives the arrival at the top's cells that it drives.
  set rows {}
  if {$level eq "top"} {
    set rows [measure_ports]
    if {$side eq "model"} {
      set rows [lmap row $rows {
        expr {[lindex $row 2] eq "input" ? [concat $row [margins u_model/[lindex $row 1]]] : $row}
      }]
    }
  }
  foreach copy [expr {$level eq "partition" ? $copies : {}}] {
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
        lappend rows [list $copy $name input [path_slack to $pin max] [path_slack to $pin min] {*}[margins $pin]]
      } elseif {$direction eq "input"} {
        set loads {}
        foreach load [get_pins -quiet -of_objects [get_nets -quiet $copy/$name]] {
          if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
            lappend loads $load
          }
        }
        if {[llength [lmap load $loads {expr {[sta::is_clock $load] ? $load : [continue]}}]]} continue
        lappend rows [list $copy $name input [path_slack through $loads max] [path_slack through $loads min]]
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
        set row [list $copy $name output $late $early]
        if {$side eq "model"} {
          set at_pin [worst [list [timing $pin arrival_max_rise] [timing $pin arrival_max_fall]] max]
          set clock_to_output [expr {$at_pin eq "" || $clock_arrival eq "" ? "" : $at_pin - $clock_arrival}]
          lappend row [expr {$clock_to_output eq "" ? "" : [format %.6f $clock_to_output]}]
        }
        lappend rows $row
      }
    }
  }

} message]} {
  fail "stopped: $message"
  stop
}

# keep the side, and compare once the flat side is in
set kept [write_side $rows $description]
if {$side eq "flat"} {
  set measured ${stem}_model.tsv
  if {![file readable $measured]} {
    fail "$measured is missing, so the model side has not run"
    stop
  }
  set handle [open $measured]
  set first [gets $handle]
  close $handle
  if {[string first "# model: $model " $first] != 0} {
    fail "$measured was measured on another model: $first"
    stop
  }
  compare $measured $kept
}
