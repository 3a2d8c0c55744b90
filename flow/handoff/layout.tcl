# Supply netlist and abstract
source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl

# load the final layout
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# write the netlist with supply pins, without fill as in the final netlist
write_verilog -include_pwr_gnd -remove_cells $filler_cells $handoff_dir/${design_top}_supply.v
puts "handoff: supply netlist of $design_top written"
if {![info exists ::env(HANDOFF_ABSTRACT)] || !$::env(HANDOFF_ABSTRACT)} {
  exit
}

# find the keep-outs
# A keep-out holds a placement blockage and routing obstructions on the same box. The abstract must leave those
# layers open there, since write_abstract_lef covers every layer the block uses from edge to edge.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] eq $corners} {
      lappend layers [[$area getTechLayer] getName]
    }
  }
  if {[llength $layers]} {
    lappend keepouts [list $corners $layers]
  }
}

# remove a box from a rectangle, leaving up to four rectangles
proc cut_rectangle {rectangle box} {
  lassign $rectangle x1 y1 x2 y2
  lassign $box kx1 ky1 kx2 ky2
  set ix1 [expr {max($x1, $kx1)}]
  set iy1 [expr {max($y1, $ky1)}]
  set ix2 [expr {min($x2, $kx2)}]
  set iy2 [expr {min($y2, $ky2)}]
  if {$ix1 >= $ix2 || $iy1 >= $iy2} {
    return [list $rectangle]
  }
  set pieces {}
  set below [list $x1 $y1 $x2 $iy1]
  set above [list $x1 $iy2 $x2 $y2]
  set left [list $x1 $iy1 $ix1 $iy2]
  set right [list $ix2 $iy1 $x2 $iy2]
  foreach piece [list $below $above $left $right] {
    lassign $piece px1 py1 px2 py2
    if {$px1 < $px2 && $py1 < $py2} {
      lappend pieces $piece
    }
  }
  return $pieces
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# write the abstract as the partition's is written
set scratch $handoff_dir/$design_top.lef.written
write_abstract_lef -bloat_occupied_layers $scratch
set handle [open $scratch]
set lines [split [read $handle] \n]
close $handle
file delete $scratch

# open the keep-outs in the obstructions
set result {}
set section ""
set layer ""
set cuts 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$section eq "obs" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent \
    x1 y1 x2 y2]} {
    set rectangles [list [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    foreach keepout $keepouts {
      lassign $keepout box layers
      if {$layer ni $layers} continue
      set rectangles [concat {*}[lmap rectangle $rectangles {cut_rectangle $rectangle $box}]]
      incr cuts
    }
    foreach rectangle $rectangles {
      lappend result "${indent}RECT  [join [lmap value $rectangle {microns $value}] { }] ;"
    }
    continue
  }
  lappend result $line
}
if {[llength $keepouts] && !$cuts} {
  utl::error FLW 42 "the abstract holds no obstruction to open for the keep-outs"
}

# label the file
set header [list "# Abstract of $design_top, written by flow/handoff/layout.tcl from $build_dir/final.odb"]
foreach keepout $keepouts {
  lassign $keepout box layers
  lappend header "# [join $layers {, }] stay open in the keep-out [join [lmap value $box {microns $value}] { }] um"
}
set handle [open $handoff_dir/$design_top.lef w]
puts $handle [join [concat $header $result] \n]
close $handle
puts "handoff: abstract of $design_top written, [llength $keepouts] keep-outs opened on $cuts obstructions"
