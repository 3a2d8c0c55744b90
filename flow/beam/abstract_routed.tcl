# Routed partition abstract
source [file dirname [file dirname [info script]]]/common/setup.tcl

# load the final layout
read_db $build_dir/final.odb

# write the view that the top places
write_abstract_lef -bloat_occupied_layers $build_dir/$design_top.lef
