# Parasitic annotation

# Reads report_parasitic_annotation and returns a dict of pin lists: unloaded (drivers without parasitics that drive
# no load, such as unused SRAM read bits or an input port that reaches no cell), unannotated (loaded drivers without parasitics), partial (loads a driver's
# network does not reach, as "driver -> load") and unread (report lines of no known form).
proc parasitic_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set found [dict create unloaded {} unannotated {} partial {} unread {}]
  set section ""
  set driver ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set section none
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set section part
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && ![pin_has_load $pin]} {
        dict lappend found unloaded $name
      } elseif {[llength $pin] == 0 && [port_unloaded $name]} {
        dict lappend found unloaded $name
      } else {
        dict lappend found unannotated $name
      }
    } elseif {$section eq "part" && [regexp {^ (\S+)$} $line -> name]} {
      set driver $name
    } elseif {$section eq "part" && [regexp {^  (\S+)$} $line -> name]} {
      dict lappend found partial "$driver -> $name"
    } elseif {[string trim $line] ne ""} {
      dict lappend found unread $line
    }
  }
  if {$section ne "part"} {
    dict lappend found unread "(no driver counts in the report)"
  }
  return $found
}

# an input port whose net reaches no cell, such as an ignored address bit
proc port_unloaded {name} {
  if {[llength [get_ports -quiet $name]] != 1} {
    return 0
  }
  set net [get_nets -quiet $name]
  return [expr {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] == 0}]
}

proc pin_has_load {pin} {
  set found 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
    }
  }
  $iterator finish
  return $found
}
