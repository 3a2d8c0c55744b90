# Top floorplan
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl

# load the netlist
read_physical
read_timing_libraries
read_verilog $build_dir/synth.v
link_design $design_top

# sizes from the data
set db [ord::get_db]
set partition [$db findMaster $partition_master]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set site_width 0.48
set row_height 3.78
set margin_x [expr {$core_margin_rows * 8 * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]

# die from the partitions, the channel and the east strip
# The strip is as wide as the keep-out, a fifth of the height, so width = fixed part + height / 5 = 1.5 x height.
set fixed_width [expr {$margin_x + 2 * $partition_width + $channel_width}]
set die_height [expr {$fixed_width / ($die_aspect - $keepout_fraction)}]

# grow the height until the spine holds its macros and the top's logic
lassign [placeable_area] cell_area scan_growth
set planned_area [expr {($cell_area + $scan_growth) * (1.0 + $buffer_allowance)}]
set spine_macros {}
foreach inst [macro_instances] {
  if {[$inst getMaster] ne $partition} {
    lappend spine_macros $inst
  }
}
set tallest 0.0
set macro_area 0.0
foreach inst $spine_macros {
  set master [$inst getMaster]
  set tallest [expr {max($tallest, [um [$master getHeight]])}]
  set macro_area [expr {$macro_area + ([um [$master getWidth]] + 2 * $macro_halo) * ([um [$master getHeight]] + 2 * $macro_halo)}]
}
while 1 {
  set die_height [snap $die_height $row_height]
  set die_width [snap [expr {$die_aspect * $die_height}] $site_width]
  set keepout [snap [expr {$keepout_fraction * $die_height}] $site_width]
  set spine_height [expr {$die_height - 2 * $margin_y - 2 * $partition_height}]
  set spine_width [expr {2 * $partition_width + $channel_width}]
  set strip_area [expr {($keepout - $margin_x) * ($die_height - $keepout - 2 * $margin_y)}]
  set free_area [expr {($spine_height - 2 * $macro_halo) * $spine_width + $strip_area - $macro_area}]
  if {$spine_height >= $tallest + 2 * $macro_halo + $spine_logic_band && $free_area * $target_utilization >= $planned_area} {
    break
  }
  set die_height [expr {$die_height + $row_height}]
}
puts [format "floorplan: partition %.2f x %.2f, spine %.2f x %.2f, keep-out %.2f" \
  $partition_width $partition_height $spine_width $spine_height $keepout]
puts [format "floorplan: top cells %.0f um2, scan growth %.0f um2, planned %.0f um2, free %.0f um2" \
  $cell_area $scan_growth $planned_area $free_area]
puts [format "floorplan: die %.2f x %.2f" $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $flow_dir/common/tracks.tcl

# partitions in two rows facing the spine
set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$die_height - $margin_y}]
set east_column [expr {$core_left + $partition_width + $channel_width}]
set north_row [expr {$core_top - $partition_height}]
set partitions {}
foreach inst [macro_instances] {
  if {[$inst getMaster] eq $partition} {
    lappend partitions $inst
  }
}
set spots [list \
  [list $core_left $north_row R0] [list $east_column $north_row R0] \
  [list $core_left $core_bottom MX] [list $east_column $core_bottom MX]]
foreach inst $partitions spot $spots {
  fix_macro $inst {*}$spot
}

# spine macros at the top of the spine, pins facing the logic below
set spine_bottom [expr {$core_bottom + $partition_height + $macro_halo}]
set spine_top [expr {$north_row - $macro_halo}]
set spine_right [expr {$core_left + $spine_width}]
set ordered {}
foreach prefix $spine_order {
  foreach inst $spine_macros {
    if {[string match $prefix.* [$inst getName]]} {
      lappend ordered $inst
    }
  }
}
# keep the north row's pin gaps clear
# A macro in front of a partition's pins left them only the halo to be reached through, and global routing
# overflowed there. No macro stands within pin_gap_clearance of a gap.
set gaps {}
foreach inst $partitions {
  if {[$inst getOrient] ne "R0"} continue
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [um [$box xMin]])}]
    set high [expr {max($high, [um [$box xMax]])}]
  }
  lappend gaps [list [expr {$low - $pin_gap_clearance}] [expr {$high + $pin_gap_clearance}]]
}

# Pack them from the east end, so that the input stage keeps the west part of the spine. The row may reach into
# the east strip by spine_overhang, which leaves the strip's output stage room in front of the sc_ pins.
set x [expr {$spine_right + $spine_overhang}]
foreach inst [lreverse $ordered] {
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  foreach gap $gaps {
    lassign $gap low high
    if {$x - $width < $high && $x > $low} {
      set x $low
    }
  }
  set x [expr {$x - $width}]
  if {$x < $core_left + $macro_halo} {
    utl::error FLW 14 "the spine's macros do not fit beside the partitions' pin gaps"
  }
  fix_macro $inst [snap $x 0.005] [snap [expr {$spine_top - $height}] 0.005] R0
  set x [expr {$x - 2 * $macro_halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep-out at the northeast corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
}
# Trim the rows under the keep-out so that no rail or cell enters it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box xMax] <= $x1} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($x1 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites $spacing
  }
}

# plain channel between partitions
set channel_left [expr {round(($core_left + $partition_width) * $dbu)}]
set channel_right [expr {round($east_column * $dbu)}]
odb::dbBlockage_create $block $channel_left [expr {round($core_bottom * $dbu)}] $channel_right [expr {round($core_top * $dbu)}]

# ports
set edge_pitch 0.42
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set ports [ordered_ports $west_pins]
place_edge_pins $ports west [snap [expr {$spine_middle - [llength $ports] * $edge_pitch / 2}] $edge_pitch] $edge_pitch $edge_pin_layers
set ports [ordered_ports $east_pins]
place_edge_pins $ports east [snap [expr {$spine_middle - [llength $ports] * $edge_pitch / 2}] $edge_pitch] $edge_pitch $edge_pin_layers
set ports [ordered_ports $strip_pins]
set strip_left [expr {$die_width - $keepout + $macro_halo}]
place_edge_pins $ports south [snap $strip_left $site_width] $site_width $south_pin_layers
set ports [ordered_ports $west_column_pins]
place_edge_pins $ports south [snap [expr {$core_left - [llength $ports] * $site_width}] $site_width] $site_width $south_pin_layers
set ports [ordered_ports $east_column_pins]
place_edge_pins $ports south [snap [expr {$east_column + $partition_width}] $site_width] $site_width $south_pin_layers
set ports [ordered_ports $channel_pins]
set channel_middle [expr {$core_left + $partition_width + $channel_width / 2.0}]
place_edge_pins $ports south [snap [expr {$channel_middle - [llength $ports] * $site_width / 2}] $site_width] $site_width $south_pin_layers

write_stage floorplan_macros
