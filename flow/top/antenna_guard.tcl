# Antenna cells at the partitions' edges
# The partition abstract has no antenna values, so check_antennas cannot judge nets that cross its edge. Put a
# diode beside each partition input and beside each gate that a partition output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set dbu [$block getDbUnitsPerMicron]
set guard_count 0

proc add_guard {net x y} {
  global block diode_master guard_count
  set inst [odb::dbInst_create $block $diode_master antenna_guard_$guard_count]
  incr guard_count
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# partitions and the gates they drive
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set direction [[$iterm getMTerm] getIoType]

    # beside an input, just outside the pin edge
    if {$direction eq "INPUT"} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
        set y [expr {[$outline yMin] - 4 * $dbu}]
      } else {
        set y [expr {[$outline yMax] + 2 * $dbu}]
      }
      add_guard $net $x $y
      continue
    }

    # beside each gate on an output
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst || [[$load getMTerm] getIoType] ne "INPUT"} continue
      set gate [$load getInst]
      if {[[$gate getMaster] isBlock]} continue
      lassign [$gate getLocation] x y
      add_guard $net $x $y
    }
  }
}
puts "antenna_guard: $guard_count diodes beside the partitions"

# legalize and connect the new cells
global_connect
detailed_placement {*}$placement_options
check_placement -verbose
