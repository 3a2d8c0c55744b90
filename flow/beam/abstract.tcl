# Partition abstract
source [file dirname [file dirname [info script]]]/common/setup.tcl

# load the floorplan
read_db $build_dir/floorplan.odb

# write the view that the top places
write_abstract_lef -bloat_occupied_layers $build_dir/$design_top.lef
