# Abstract and netlist read back
source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/handoff/verdict.tcl

set supply [expr {[info exists ::env(HANDOFF_SUPPLY)] && $::env(HANDOFF_SUPPLY)}]
set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff_dir/$design_top.lef"}]
set default_netlist $handoff_dir/$design_top[expr {$supply ? "_supply" : ""}].v
set netlist [expr {[info exists ::env(HANDOFF_NETLIST)] ? $::env(HANDOFF_NETLIST) : $default_netlist}]
set blocks [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : ""}]
set what "$design_top abstract [file tail $lef] and netlist [file tail $netlist]"

# check the inputs
set kit_lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set kit_libs [list $cell_libs(slow)]
foreach macro $sram_macros {
  lappend kit_lefs $kit/sg13g2_sram/lef/$macro.lef
  lappend kit_libs $kit/sg13g2_sram/lib/${macro}_$sram_corner(slow).lib
}
set view_lefs {}
set view_libs {}
foreach folder $blocks {
  lappend view_lefs $folder/[file tail $folder].lef
  lappend view_libs $folder/[file tail $folder]_slow.lib
}
need_files [concat $kit_lefs $kit_libs $view_lefs $view_libs [list $netlist $lef]]
if {[llength $failures]} {
  finish $what
}

# read the cells, macros and blocks
foreach path $kit_lefs {
  read_lef $path
}
foreach path $view_lefs {
  utl::teeStringBegin
  set stopped [catch {read_lef $path} message]
  set log [utl::teeStringEnd]
  if {$stopped || [llength [complaints $log]]} {
    fail "$path does not read cleanly: [expr {$stopped ? $message : [lindex [complaints $log] 0]}]"
  }
}
foreach path [concat $kit_libs $view_libs] {
  read_liberty $path
}
if {[llength $failures]} {
  finish $what
}

# link the netlist
# The kit's cell Liberty has no pg_pin, so linking drops every supply connection of the supply netlist with a
# warning. Those warnings are switched off there, and its supply connections are checked from its text below.
if {$supply} {
  suppress_message STA 201
}
utl::teeStringBegin
set stopped [catch {
  read_verilog $netlist
  link_design $design_top
} message]
set log [utl::teeStringEnd]
if {$stopped} {
  fail "$netlist does not link: $message"
  finish $what
}
foreach line [complaints $log] {
  fail "linking $netlist: $line"
}
set block [ord::get_db_block]
note "$netlist linked: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# check that every cell with signal pins has a timing view
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  set signals [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]
  if {[llength $signals] && [sta::find_liberty_cell $master] eq "NULL"} {
    fail "$count instances of $master have no Liberty cell"
  }
}

# read the abstract
utl::teeStringBegin
set stopped [catch {read_lef $lef} message]
set log [utl::teeStringEnd]
if {$stopped} {
  fail "$lef does not read: $message"
  finish $what
}
foreach line [complaints $log] {
  fail "reading $lef: $line"
}
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  fail "$lef holds no macro $design_top"
  finish $what
}
if {[$master getType] ne "BLOCK"} {
  fail "$design_top is of class [$master getType] in $lef, not BLOCK"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set width [$master getWidth]
set height [$master getHeight]
note "$design_top is a [$master getType] macro of [microns $width] x [microns $height] um"

# compare the pins with the netlist's ports
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
set pin_layers {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    if {![llength $layers]} {
      fail "supply pin $name has no shape in $lef"
    }
    note "supply pin $name ([string tolower [$mterm getSigType]]) on [join [lsort -unique $layers] {, }]"
    if {$supply && ![dict exists $ports $name]} {
      fail "supply pin $name is not a port of $netlist"
    }
    dict unset ports $name
    continue
  }
  if {![dict exists $ports $name]} {
    fail "pin $name of $lef is not a port of $netlist"
    continue
  }
  if {[dict get $ports $name] ne [$mterm getIoType]} {
    fail "pin $name is [$mterm getIoType] in $lef and [dict get $ports $name] in $netlist"
  }
  if {![llength $layers]} {
    fail "pin $name has no shape on a routing layer in $lef"
  }
  foreach layer [lsort -unique $layers] {
    dict incr pin_layers $layer
  }
  dict unset ports $name
}
dict for {name direction} $ports {
  fail "port $name of $netlist has no pin in $lef"
}
if {[llength $supplies] < 2} {
  fail "$lef gives [llength $supplies] supply pins, a power and a ground pin are expected"
}
note "signal pins by layer: [join [lmap {layer count} $pin_layers {format "%s %d" $layer $count}] {, }]"

# check that every instance ties each supply pin of its master to a supply port
if {$supply} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set instances 0
  set tied 0
  foreach statement [split $text {;}] {
    if {![regexp {^\s*([A-Za-z_]\S*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*)\)\s*$} $statement -> master_name instance body]
      || $master_name eq "module"} continue
    set instance_master [[ord::get_db] findMaster $master_name]
    if {$instance_master eq "NULL"} {
      fail "instance $instance of $netlist is of $master_name, which no LEF defines"
      continue
    }
    incr instances
    set connected {}
    foreach {-> pin net} [regexp -all -inline {\.(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^()]*)\)} $body] {
      dict set connected [string trimleft $pin \\] [string trim $net]
    }
    foreach mterm [$instance_master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      if {![dict exists $connected $name]} {
        fail "supply pin $name of $instance ($master_name) is not connected in $netlist"
      } elseif {[dict get $connected $name] ni $supplies} {
        fail "supply pin $name of $instance ($master_name) is tied to [dict get $connected $name], not to a supply port"
      } else {
        incr tied
      }
    }
  }
  if {$instances != [llength [$block getInsts]]} {
    fail "$instances instances found in the text of $netlist, [llength [$block getInsts]] linked"
  }
  note "$tied supply pins of $instances instances tied to [join $supplies {, }]"
}

# check the obstructions
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![dict size $obstructions]} {
  fail "$lef has no obstructions"
}
note "obstructions on [join [dict keys $obstructions] {, }]"

# check that the keep-out stays open below TopMetal1
# The floorplan rounds the keep-out up to the site width, so the square checked here is the unrounded one.
if {[info exists keepout_fraction]} {
  set side [expr {int($keepout_fraction * $height)}]
  set box [list [expr {$width - $side}] [expr {$height - $side}] $width $height]
  note "keep-out checked: [join [lmap value $box {microns $value}] { }] um on [join $keepout_layers {, }]"
  foreach layer $keepout_layers {
    if {![dict exists $obstructions $layer]} {
      fail "$layer has no obstruction at all, so the abstract leaves all of it open"
      continue
    }
    lassign $box kx1 ky1 kx2 ky2
    foreach rectangle [dict get $obstructions $layer] {
      lassign $rectangle x1 y1 x2 y2
      if {min($x2, $kx2) > max($x1, $kx1) && min($y2, $ky2) > max($y1, $ky1)} {
        fail "an obstruction on $layer ([join [lmap value $rectangle {microns $value}] { }]) covers the keep-out"
      }
    }
  }
}
finish $what
