# Partition floorplan
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl

# load the netlist
read_physical
read_timing_libraries
read_verilog $build_dir/synth.v
link_design $design_top

# size the core from the synthesized area
lassign [placeable_area] cell_area scan_growth
set planned_area [expr {($cell_area + $scan_growth) * (1.0 + $buffer_allowance)}]
set free_area [expr {$planned_area / $target_utilization}]

set macros [macro_instances]
set master [[lindex $macros 0] getMaster]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set ports [ordered_ports $pin_order]
set site_width 0.48
set row_height 3.78

# leave a gap between the south macros for every port
# Consecutive ports alternate layers, so each layer keeps one free track between its pins.
set pin_pitch $site_width
set pin_span [expr {[llength $ports] * $pin_pitch}]
set gap [snap [expr {$pin_span + 2 * $macro_halo}] $site_width]
set core_width [expr {2 * $macro_width + $gap}]
set core_width [snap $core_width $site_width]

# height from the free area plus the macros and halos inside the core
set blocked_area [expr {4 * ($macro_width + $macro_halo) * ($macro_height + $macro_halo)}]
set core_height [expr {($free_area + $blocked_area) / $core_width}]
set core_height [expr {max($core_height, 2 * ($macro_height + $macro_halo) + 20 * $row_height)}]
set core_height [snap $core_height $row_height]
set kept_height [expr {$core_rows * $row_height}]
if {$core_height > $kept_height + 0.001} {
  utl::error FLW 15 [format "the synthesized area needs a core of %.2f um, over the kept %.2f um" $core_height $kept_height]
}
set core_height $kept_height

set margin_x [expr {$core_margin_rows * 8 * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, planned %.0f um2" $cell_area $scan_growth $planned_area]
puts [format "floorplan: macro %.2f x %.2f, pin gap %.2f, core %.2f x %.2f, die %.2f x %.2f" \
  $macro_width $macro_height $gap $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $flow_dir/common/tracks.tcl

# place the line memories, north row R0 and south row MX
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set spots [list \
  [list $core_left [expr {$core_top - $macro_height}] R0] \
  [list [expr {$core_right - $macro_width}] [expr {$core_top - $macro_height}] R0] \
  [list $core_left $core_bottom MX] \
  [list [expr {$core_right - $macro_width}] $core_bottom MX]]
foreach inst $macros spot $spots {
  lassign $spot x y orientation
  fix_macro $inst $x $y $orientation
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ports in the gap of the south row
set pin_start [expr {$core_left + $macro_width + $macro_halo}]
set pin_start [snap $pin_start $site_width]
place_edge_pins $ports south $pin_start $pin_pitch $pin_layers

write_stage floorplan_macros
