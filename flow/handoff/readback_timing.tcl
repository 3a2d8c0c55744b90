# Timing views read back
set handoff_scripts [file dirname [file normalize [info script]]]
source $handoff_scripts/verdict.tcl
source [file dirname [file dirname $handoff_scripts]]/scripts/timing/annotation.tcl

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set top [setting HANDOFF_TOP]
set corner [setting HANDOFF_CORNER]
set netlist [setting HANDOFF_NETLIST]
set libraries [setting HANDOFF_LIBERTY]
set model [setting HANDOFF_MODEL]
set parasitics [setting HANDOFF_SPEF]
set constraints [setting HANDOFF_SDC]
# write_timing_model turns the supply ports into plain input pins, which the netlist without supplies lacks.
set supplies {VDD VSS}
set views [lmap path [list $model $parasitics $constraints] {expr {$path eq "" ? [continue] : $path}}]
set what "$top [join [lmap path $views {file tail $path}] {, }]"

# check the inputs
if {$top eq "" || $corner eq "" || $netlist eq ""} {
  fail "HANDOFF_TOP, HANDOFF_CORNER and HANDOFF_NETLIST must be set"
}
if {![llength $views]} {
  fail "none of HANDOFF_MODEL, HANDOFF_SPEF and HANDOFF_SDC is set, so there is nothing to read back"
}
need_files [concat $libraries [list $netlist] $views]
if {[llength $failures]} {
  finish $what
}

# link the netlist
foreach library $libraries {
  read_liberty $library
}
sta::redirect_string_begin
set stopped [catch {
  read_verilog $netlist
  link_design $top
} message]
set log [sta::redirect_string_end]
if {$stopped || ![sta::network_is_linked]} {
  fail "$netlist does not link: $message"
  finish $what
}
foreach line [complaints $log] {
  fail "linking $netlist: $line"
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
note "$netlist linked at the $corner corner, [dict size $ports] ports"

# read the timing model
# Listing a cell's arcs crashes this OpenSTA, so the arcs are counted from the text once the library has read.
proc check_model {path} {
  global top corner ports supplies
  sta::redirect_string_begin
  set stopped [catch {read_liberty $path} message]
  set log [sta::redirect_string_end]
  if {$stopped} {
    fail "$path does not read: $message"
    return
  }
  foreach line [complaints $log] {
    fail "reading $path: $line"
  }
  set library ${top}_$corner
  if {![llength [get_libs -quiet $library]]} {
    fail "$path holds no library $library"
    return
  }
  if {![llength [get_lib_cells -quiet $library/$top]]} {
    fail "$path holds no cell $top"
    return
  }

  # compare the pins with the netlist's ports
  set pins {}
  foreach pin [get_lib_pins $library/$top/*] {
    dict set pins [get_property $pin name] [get_property $pin direction]
  }
  foreach name [dict keys $pins] {
    if {[llength [dict filter $pins key $name\\\[*\\\]]]} {
      dict unset pins $name
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fail "port $name of the netlist has no pin in $path"
    } elseif {[dict get $pins $name] ne $direction} {
      fail "pin $name is $direction in the netlist and [dict get $pins $name] in $path"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name] && $name ni $supplies} {
      fail "pin $name of $path is no port of the netlist"
    }
  }

  # count the arcs by pin and kind
  set handle [open $path]
  set text [read $handle]
  close $handle
  set kinds {}
  set clocks {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
    if {[regexp {^\s*clock\s*:\s*true} $line]} {
      lappend clocks $pin
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind]} {
      dict lappend kinds $kind $pin
    }
  }
  foreach kind {setup_rising hold_rising rising_edge} {
    if {![dict exists $kinds $kind]} {
      fail "$path has no $kind arc"
    }
  }
  if {![llength $clocks]} {
    fail "$path marks no pin as a clock"
  }
  foreach clock $clocks {
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![dict exists $kinds $kind] || $clock ni [dict get $kinds $kind]} {
        fail "clock pin $clock has no $kind arc in $path"
      }
    }
  }
  note "$path: library $library, [dict size $pins] pins, clocks [join $clocks {, }],\
    [join [lmap {kind members} $kinds {format "%d %s" [llength $members] $kind}] {, }]"
}

# read the parasitics
proc check_parasitics {path} {
  global top
  set handle [open $path]
  set design ""
  for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} break
  }
  close $handle
  if {$design ne $top} {
    fail "$path was written for '$design', not for $top"
  }
  sta::redirect_string_begin
  set stopped [catch {read_spef $path} message]
  set log [sta::redirect_string_end]
  if {$stopped} {
    fail "$path does not read: $message"
    return
  }
  set warnings [complaints $log]
  if {[llength $warnings]} {
    fail "reading $path gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  set annotation [parasitic_annotation]
  dict with annotation {
    if {[llength $unannotated] || [llength $partial] || [llength $unread]} {
      fail "$path leaves [llength $unannotated] drivers and [llength $partial] loads without parasitics\
        ([llength $unread] report lines unread), the first: [lindex [concat $unannotated $partial $unread] 0]"
    }
    note "$path: every loaded net annotated, [llength $unloaded] drivers without loads left out"
  }
}

# read the constraints
# They must stand alone: no sourced file, no call into the sign-off helper, no environment.
proc check_constraints {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach word {source at_mean_arrival mean_clock_arrival clock_arrival sdc.tcl SIGNOFF_ ::env} {
    set line [lsearch -inline -regexp [split $text \n] "^\[^#\]*[string map {. \\. : \\:} $word]"]
    if {$line ne ""} {
      fail "$path still needs the flow or the sign-off helper: $line"
    }
  }
  sta::redirect_string_begin
  set stopped [catch {read_sdc $path} message]
  set log [sta::redirect_string_end]
  if {$stopped} {
    fail "$path stops: $message"
    return
  }
  set warnings [complaints $log]
  if {[llength $warnings]} {
    fail "reading $path gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  set clocks [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
  if {![llength $clocks]} {
    fail "$path creates no clock"
  }
  note "$path: clocks [join $clocks {, }]"
}

if {$model ne ""} {
  check_model $model
}
if {$parasitics ne ""} {
  check_parasitics $parasitics
}
if {$constraints ne ""} {
  check_constraints $constraints
}
finish $what
