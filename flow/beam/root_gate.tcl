# Root clock gate at the clock pin
# The gate stands in the first row above the clock pin and is fixed there before placement, so that only the wire
# between them stays clocked while the partition waits.
source $flow_dir/common/procs.tcl
set block [ord::get_db_block]
set gate [$block findInst $root_clock_gate]
if {$gate eq "NULL"} {
  utl::error FLW 16 "no root clock gate $root_clock_gate"
}
set pin_box [[$block findBTerm clk] getBBox]
set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set gate_width [[$gate getMaster] getWidth]
set gate_x [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2 - $gate_width / 2 - [$core xMin]) / $site * $site + [$core xMin]}]
$gate setOrient [row_orient [$core yMin]]
$gate setLocation $gate_x [$core yMin]
$gate setPlacementStatus FIRM
puts [format "place: %s at %.3f %.3f beside the clock pin" $root_clock_gate [um $gate_x] [um [$core yMin]]]
