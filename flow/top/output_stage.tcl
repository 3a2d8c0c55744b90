# Output stage beside its pins
# sc_ready enables every output register through the stage's fanout tree, from an input budget. Global placement
# spreads the stage along the spine between the merger and the pins, which put 1.5 mm of wire and the whole tree
# on that port path, so the stage is moved next to the sc_ pins and its tree is rebuilt there by repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the pins
set pin_low ""
set pin_high ""
foreach bterm [$block getBTerms] {
  if {![string match sc_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set pin_low [expr {$pin_low eq "" ? [$box yMin] : min($pin_low, [$box yMin])}]
  set pin_high [expr {$pin_high eq "" ? [$box yMax] : max($pin_high, [$box yMax])}]
}
if {$pin_low eq ""} {
  utl::error FLW 40 "no sc_ pins found"
}

# size the region by the stage's cell area
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match $output_stage_instance.* [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set height [expr {round(($pin_high - $pin_low) / double($dbu) + 2 * $output_stage_margin)}]
set width [expr {round($area / $output_stage_density / $height)}]
set x_high [expr {[$core xMax] - 2 * $dbu}]
set x_low [expr {$x_high - $width * $dbu}]
set y_low [expr {max([$core yMin], ($pin_low + $pin_high) / 2 - $height * $dbu / 2)}]
set y_high [expr {$y_low + $height * $dbu}]
puts [format "place: output stage of %d cells, %.0f um2, into %d x %d um at (%.1f %.1f)" [llength $members] $area \
  $width $height [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}]]

# keep the region clear of macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
    utl::error FLW 41 "the output stage region overlaps [$inst getName]"
  }
}

# drop the synthesis buffers of the enable tree
set buffers {}
foreach inst $members {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
puts "place: [llength $buffers] synthesis buffers removed from the output stage"

# move the stage, keeping its cells' order in x and y
set members [lmap inst $members {expr {[$block findInst [$inst getName]] eq "NULL" ? [continue] : $inst}}]
set xs [lmap inst $members {lindex [$inst getLocation] 0}]
set ys [lmap inst $members {lindex [$inst getLocation] 1}]
set x_min [tcl::mathfunc::min {*}$xs]
set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
set y_min [tcl::mathfunc::min {*}$ys]
set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
foreach inst $members {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set new_x [expr {$x_low + round(double($x - $x_min) / $x_span * ($x_high - $x_low - [$master getWidth]))}]
  set new_y [expr {$y_low + round(double($y - $y_min) / $y_span * ($y_high - $y_low - [$master getHeight]))}]
  $inst setLocation $new_x $new_y
}
