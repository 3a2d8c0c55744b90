# Routed partition abstract
source [file dirname [file dirname [info script]]]/common/setup.tcl

# load the final layout
read_db $build_dir/final.odb

# write the view that the top routes and signs off
# The placement view keeps its own name, so the two stages never overwrite each other's files.
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_top.lef
