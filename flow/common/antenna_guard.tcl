# Antenna diodes at the hardened blocks
# check_antennas counts a macro pin's gate area as if the macro's driver or diode joined every layer of the net, and
# the partition abstract has no antenna values at all. The GDS, read with the kit's gate and metal inside the macros,
# counts a driver or diode only from the metal that joins it, and an SRAM's own wire takes up to 41% of the limit. So
# every input of a hardened block (SRAM or partition) gets a diode just outside the block beside its pin, and every
# standard-cell gate that a hardened block's output drives gets a diode beside it. The guard is idempotent, so that it
# can run again after a repair or an ECO that put a buffer between a block and its net: an input that has a diode on
# its net within the reach gets none, and an output's net gets diodes until it has one for each gate.

namespace eval antenna_guard {
  # Legalization takes a diode out of the macros' halo of 20 um to the nearest free site, up to about 130 um from
  # its pin where the rows beside a macro's pins are full, so a diode within this reach of a pin, in microns, is the
  # one put beside it.
  variable reach 150.0
  # gap between a block's edge and a new diode, in microns
  variable margin 2.0
}

# diodes of a net, each as {x y} in database units
proc antenna_guard::diodes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend found [list $x $y]
    }
  }
  return $found
}

# distance from a point to the nearest diode of a net, in database units, or a large number without one
proc antenna_guard::nearest_diode {net x y} {
  set nearest 1e18
  foreach point [diodes $net] {
    lassign $point dx dy
    set nearest [expr {min($nearest, abs($dx - $x) + abs($dy - $y))}]
  }
  return $nearest
}

proc antenna_guard::has_diode_near {net x y dbu} {
  variable reach
  return [expr {[nearest_diode $net $x $y] <= $reach * $dbu}]
}

# a free instance name for the next diode
proc antenna_guard::next_name {block} {
  variable serial
  if {![info exists serial]} {
    set serial 0
  }
  while {[$block findInst antenna_guard_$serial] ne "NULL"} {
    incr serial
  }
  set name antenna_guard_$serial
  incr serial
  return $name
}

proc antenna_guard::add {block master net x y} {
  set inst [odb::dbInst_create $block $master [next_name $block]]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# the point just outside a block's outline nearest to a pin box, where a diode of the given size starts
proc antenna_guard::outside_point {outline box width height dbu} {
  variable margin
  set gap [expr {$margin * $dbu}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list south [expr {$y - [$outline yMin]}]] [list north [expr {[$outline yMax] - $y}]] \
    [list west [expr {$x - [$outline xMin]}]] [list east [expr {[$outline xMax] - $x}]]]
  set edge [lindex [lsort -integer -index 1 $distances] 0 0]
  switch $edge {
    south { return [list [expr {$x - $width / 2}] [expr {[$outline yMin] - $gap - $height}]] }
    north { return [list [expr {$x - $width / 2}] [expr {[$outline yMax] + $gap}]] }
    west { return [list [expr {[$outline xMin] - $gap - $width}] [expr {$y - $height / 2}]] }
    east { return [list [expr {[$outline xMax] + $gap}] [expr {$y - $height / 2}]] }
  }
}

# Put the missing diodes in place, unlegalized, and return how many were added. Supply nets are left out, and so are
# the clock inputs of the masters in skip_clock_masters.
proc antenna_guard::apply {cell {skip_clock_masters {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 40 "antenna guard: no master $cell"
  }
  set dbu [$block getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set added 0
  set inputs 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$net getSigType] eq "CLOCK" && [[$inst getMaster] getName] in $skip_clock_masters} continue
      set direction [[$iterm getMTerm] getIoType]

      # beside an input, just outside the block's edge
      if {$direction eq "INPUT"} {
        incr inputs
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[has_diode_near $net $pin_x $pin_y $dbu]} continue
        lassign [outside_point $outline $box $width $height $dbu] x y
        add $block $master $net $x $y
        incr added
        continue
      }

      # beside each standard-cell gate on an output, until the net has a diode for each gate, the gates farthest
      # from the diodes that it has first
      if {$direction ne "OUTPUT"} continue
      set loads {}
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
        set gate_master [[$load getInst] getMaster]
        if {[$gate_master isBlock] || [$gate_master getType] eq "CORE_ANTENNACELL"} continue
        lassign [[$load getInst] getLocation] x y
        lappend loads [list [nearest_diode $net $x $y] $x $y]
      }
      incr gates [llength $loads]
      set missing [expr {[llength $loads] - [llength [diodes $net]]}]
      foreach load [lsort -decreasing -real -index 0 $loads] {
        if {$missing <= 0} break
        lassign $load distance x y
        add $block $master $net $x $y
        incr added
        incr missing -1
      }
    }
  }
  puts "antenna_guard: $added diodes added for $inputs block inputs and $gates gates on block outputs"
  return $added
}
