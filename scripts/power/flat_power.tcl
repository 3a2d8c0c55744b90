# Flat power of one window
source [file join [file dirname [info script]] .. timing annotation.tcl]
source [file join [file dirname [info script]] .. timing flat_link.tcl]
set window [setting POWER_WINDOW]
set out_dir [setting POWER_OUT]
file mkdir $out_dir
set stem $out_dir/flat_power_$window
set summary {}
set failures {}

proc note {line} {
  lappend ::summary $line
  puts "flat_power: $line"
}

proc fail {line} {
  lappend ::failures $line
  puts "flat_power: FAIL $line"
}

proc finish {} {
  set handle [open $::stem.txt w]
  puts $handle [join $::summary \n]
  puts $handle ""
  foreach line $::failures {
    puts $handle "FAIL $line"
  }
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  puts $handle "flat power $::window: $verdict"
  close $handle
  puts "flat_power: $verdict, summary in $::stem.txt"
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# check the inputs before reading any
flat_settings
set sdc [setting FLAT_SDC]
set saif [setting POWER_SAIF]
set scope [setting POWER_SCOPE]
set minimum_annotated [setting POWER_MIN_ANNOTATED 0.95]
file delete $stem.txt
note "window $window, corner [setting FLAT_CORNER_NAME], activity $saif under $scope"

if {[catch {

  # link both levels with their parasitics
  link_flat [list $sdc $saif]

  # read the functional constraints at the typical corner
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) [setting FLAT_CORNER_NAME]
  set ::env(SIGNOFF_ROLE) typical
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set sdc_error [catch {read_sdc $sdc} sdc_message]
  set sdc_log [sta::redirect_string_end]
  if {$sdc_error} {
    fail "$sdc stops: $sdc_message"
    finish
  }
  set sdc_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_log]
  if {[llength $sdc_warnings]} {
    fail "$sdc gave [llength $sdc_warnings] warnings, the first: [lindex $sdc_warnings 0]"
  }
  set_propagated_clock [all_clocks]

  # annotate the window's activity
  sta::redirect_string_begin
  read_saif -scope $scope $saif
  set saif_log [sta::redirect_string_end]
  set saif_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $saif_log]
  if {[llength $saif_warnings]} {
    fail "reading $saif gave [llength $saif_warnings] warnings, the first: [lindex $saif_warnings 0]"
  }

  # count the annotated pins
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set handle [open ${stem}_annotation.rpt w]
  puts -nonewline $handle $annotation
  close $handle
  set counts [dict create]
  foreach line [split $annotation \n] {
    if {[regexp {^(\w+)\s+(\d+)$} $line -> origin count]} {
      dict set counts $origin $count
    }
  }
  # The report leaves out an origin that no pin has, so a dump that annotates nothing gives no saif line.
  if {![dict size $counts]} {
    fail "report_activity_annotation gave no pin counts (${stem}_annotation.rpt)"
    finish
  }
  if {![dict exists $counts saif]} {
    dict set counts saif 0
  }
  set pins [tcl::mathop::+ {*}[dict values $counts]]
  set fraction [expr {double([dict get $counts saif]) / $pins}]
  note [format "annotated pins: %d of %d (%.2f%%), %s" [dict get $counts saif] $pins [expr {100 * $fraction}] \
    [join [lmap {origin count} $counts {format "%s %d" $origin $count}] {, }]]
  if {$fraction < $minimum_annotated} {
    fail [format "only %.2f%% of the pins have activity from the simulation, %.0f%% needed" [expr {100 * $fraction}] \
      [expr {100 * $minimum_annotated}]]
  }

  # report the design's power by group
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  set handle [open $stem.rpt w]
  puts -nonewline $handle $report
  close $handle
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      fail "report_power gave no $group line ($stem.rpt)"
      continue
    }
    note [format "group %s internal %.6f switching %.6f leakage %.6f total %.6f mW" $group \
      [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
  }

  # write the power of every leaf cell with its class
  # A cell counts as clock network when every output is a clock pin, which is the timer's own rule for its
  # Clock group, so the classes sum to the groups above.
  set scene [sta::cmd_scene]
  set handle [open ${stem}_instances.tsv w]
  puts $handle "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w"
  set leaves 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[string match RM_* $reference]} {
      set class macros
    } elseif {[llength $outputs] && [llength [lsearch -all -exact [lmap pin $outputs {sta::is_clock $pin}] 0]] == 0} {
      set class clock
    } elseif {[regexp {^sg13g2_(s?df|dl|sl)} $reference]} {
      set class registers
    } else {
      set class combinational
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage
    puts $handle "$name\t$reference\t$class\t$internal\t$switching\t$leakage"
    incr leaves
  }
  close $handle
  note "instances: $leaves leaf cells in ${stem}_instances.tsv"

} message]} {
  fail "stopped: $message"
}
finish
