# Global placement
source [file dirname [file dirname [info script]]]/common/setup.tcl

# load the floorplan and constraints
read_db $build_dir/floorplan.odb
read_timing_libraries
restrict_cells
set_parasitics_model
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers

# fix the level's own cells before placement
foreach script [expr {[info exists pre_place_scripts] ? $pre_place_scripts : {}}] {
  source $flow_dir/$::env(LEVEL)/$script
}

# spread cells with timing weights
global_placement -timing_driven -density $place_density -skip_io

# run the level's own placement steps
foreach script [expr {[info exists post_place_scripts] ? $post_place_scripts : {}}] {
  source $flow_dir/$::env(LEVEL)/$script
}
write_stage place_global
