# Flat netlist of both levels

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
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

# take the netlists and parasitics from FLAT_*
proc flat_settings {} {
  set ::libraries [setting FLAT_LIBERTY]
  set ::top [setting FLAT_TOP]
  set ::top_netlist [setting FLAT_TOP_NETLIST]
  set ::top_spef [setting FLAT_TOP_SPEF]
  set ::block [setting FLAT_BLOCK]
  set ::block_netlist [setting FLAT_BLOCK_NETLIST]
  set ::block_spef [setting FLAT_BLOCK_SPEF]
  set ::expected_copies [setting FLAT_COPIES]
  set ::copies {}
}

# Link the top with every copy of the partition and annotate each copy with its own SPEF. The caller defines note,
# fail and finish and sets stem, and names in checked any other file it reads later, so that every missing input is
# reported at once.
proc link_flat {{checked {}}} {
  foreach path [list {*}$::libraries $::block_netlist $::top_netlist $::top_spef $::block_spef {*}$checked] {
    if {![file readable $path]} {
      fail "input $path is missing"
    }
  }
  if {[llength $::failures]} {
    finish
  }

  # link both netlists
  foreach library $::libraries {
    read_liberty $library
  }
  read_verilog $::block_netlist
  read_verilog $::top_netlist
  if {![link_design $::top]} {
    fail "$::top does not link"
    finish
  }

  # find the copies of the partition
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::block} {
      lappend ::copies [get_full_name $cell]
    }
  }
  note "copies of $::block: [join $::copies {, }]"
  if {[llength $::copies] != $::expected_copies} {
    fail "$::top holds [llength $::copies] copies of $::block, $::expected_copies expected"
    finish
  }

  # pair every copy with its parasitics
  foreach copy $::copies {
    set copy_spef($copy) $::block_spef
  }
  foreach pair [expr {[info exists ::env(FLAT_COPY_SPEF)] ? $::env(FLAT_COPY_SPEF) : ""}] {
    lassign [split $pair =] copy path
    if {$copy ni $::copies} {
      fail "FLAT_COPY_SPEF names $copy, which is no copy of $::block"
    } elseif {![file readable $path]} {
      fail "input $path is missing"
    }
    set copy_spef($copy) $path
  }
  set design [spef_design $::top_spef]
  if {$design ne $::top} {
    fail "$::top_spef was written for '$design', not for $::top"
  }
  foreach copy $::copies {
    set design [spef_design $copy_spef($copy)]
    if {$design ne $::block} {
      fail "$copy_spef($copy) was written for '$design', not for $copy ($::block)"
    }
  }
  if {[llength $::failures]} {
    finish
  }

  # read the parasitics, the top first
  # A net of the top that enters a copy owns one network. The top's D_NET replaces whatever that net held, and a
  # copy's port net joins the network already there, so the copies must come after the top.
  sta::redirect_string_begin
  read_spef $::top_spef
  foreach copy $::copies {
    read_spef -path $copy $copy_spef($copy)
  }
  set spef_log [sta::redirect_string_end]
  set spef_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $spef_log]
  note "parasitics: $::top_spef for $::top, [join [lmap copy $::copies {format "%s for %s" $copy_spef($copy) $copy}] {, }]"
  if {[llength $spef_warnings]} {
    fail "reading the parasitics gave [llength $spef_warnings] warnings, the first: [lindex $spef_warnings 0]"
  }

  # list every driver whose loads lack parasitics
  set annotation [parasitic_annotation]
  set report ${::stem}_parasitics.rpt
  set handle [open $report w]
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
      fail "[llength $unannotated] drivers and [llength $partial] loads lack parasitics ($report)"
    }
    if {[llength $unread]} {
      fail "[llength $unread] lines of the annotation report are not understood, the first: [lindex $unread 0]"
    }
  }
}
