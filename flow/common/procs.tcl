# Shared procedures
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc is_plain_flop {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  return [expr {"CLK" in $pins && "D" in $pins && "SCD" ni $pins}]
}

# standard-cell area, counting each flop at its scan twin's size
proc placeable_area {} {
  set db [ord::get_db]
  set area 0.0
  set scan_growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area [expr {$area + $size}]
    if {[is_plain_flop $master]} {
      regexp {^([^_]+)_(.*)$} [$master getName] -> prefix rest
      set twin [$db findMaster ${prefix}_s$rest]
      if {$twin ne "NULL"} {
        set growth [expr {[um [$twin getWidth]] * [um [$twin getHeight]] - $size}]
        set scan_growth [expr {$scan_growth + $growth}]
      }
    }
  }
  return [list $area $scan_growth]
}

# place ports in order along one edge, alternating layers on the track grid
proc place_edge_pins {ports edge start pitch layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [expr {$start + $index * $pitch}]
    set depth 0.8
    switch $edge {
      south { set location [list $offset [expr {[um [$die yMin]] + $depth / 2}]] }
      north { set location [list $offset [expr {[um [$die yMax]] - $depth / 2}]] }
      west { set location [list [expr {[um [$die xMin]] + $depth / 2}] $offset] }
      east { set location [list [expr {[um [$die xMax]] - $depth / 2}] $offset] }
    }
    if {$edge in {south north}} {
      set size [list 0.2 $depth]
    } else {
      set size [list $depth 0.2]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ports matching patterns, each pattern's ports in bit order
proc ordered_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $ports && $name ni $matched} {
        lappend matched $name
      }
    }
    set matched [lsort -dictionary $matched]
    lappend ports {*}$matched
  }
  return $ports
}

# fix a macro with its lower-left corner at x y
proc fix_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# orientation of the rows at a height
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  utl::error FLW 18 "no row at [um $y] um"
}
