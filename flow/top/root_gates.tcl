# Clock gates beside the root
# Every gate that the clock port feeds is fixed in rows beside the spot where the clock tree stage puts the root
# buffer, so that the trunk behind each gate stops with it. The spot is worked out as that stage does.
source $flow_dir/common/procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [expr {round(3.78 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]

# root spot above the south row of partitions
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set spine_bottom 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $partition_master && [$box yMin] < $die_middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set root_x [[[$block findBTerm clk] getBBox] xMin]
set root_y [expr {$spine_bottom + 2 * $row}]

# gates on the clock net, the lanes' gates apart
set gates {}
set lane_gates {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
  if {[regexp $lane_gate_pattern [$inst getName] -> lane]} {
    dict set lane_gates $lane $inst
  } else {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  utl::error FLW 17 "no clock gate on the clock net"
}
set gate_width [[[lindex $gates 0] getMaster] getWidth]
if {!$root_gate_cluster} {
  set gates {}
}

# lane gates at the west edge beside their lane's bf_valid pin, one row apart
# A lane gate takes bf_valid straight from its pin, so its enable path must stay short.
set lane_x [expr {[$core xMin] + round(10 * $dbu) / $site * $site}]
if {!$lane_gate_fixed} {
  set lane_gates {}
}
dict for {lane gate} $lane_gates {
  set pin_box [[$block findBTerm "bf_valid\[$lane\]"] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set y [expr {(($pin_y - [$core yMin]) / $row + $lane - 1) * $row + [$core yMin]}]
  $gate setOrient [row_orient $y]
  $gate setLocation $lane_x $y
  $gate setPlacementStatus FIRM
  puts [format "place: %s at %.2f %.2f beside bf_valid\[%s\]" [$gate getName] [um $lane_x] [um $y] $lane]
}

# fill rows east of the root buffer's spot, a column of gates at a time
set pitch [expr {($gate_width / $site + 2) * $site}]
set first_x [expr {(($root_x + round(20 * $dbu) - [$core xMin]) / $site) * $site + [$core xMin]}]
# The partitions' halo cuts the rows right above them, so start at the first row that the root's spot reaches.
set base_y ""
foreach candidate [[ord::get_db_block] getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] >= $root_y && [$box xMin] <= $first_x && ($base_y eq "" || [$box yMin] < $base_y)} {
    set base_y [$box yMin]
  }
}
if {$base_y eq ""} {
  utl::error FLW 19 "no row above the root's spot"
}
set rows_per_column 6
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set x [expr {$first_x + ($index / $rows_per_column) * $pitch}]
  set y [expr {$base_y + ($index % $rows_per_column) * $row}]
  $gate setOrient [row_orient $y]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  incr index
}
puts [format "place: %d clock gates beside the root at %.2f %.2f, the others where the placer puts them" \
  [llength $gates] [um $first_x] [um $base_y]]
