# Partition timing view
source [file dirname [file dirname [info script]]]/common/setup.tcl

# Write each corner in a session of its own, because with several corners loaded every view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)

# load one corner
read_db $build_dir/place.odb
read_timing_libraries [list $corner]
set_parasitics_model
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# write the view
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $build_dir/${design_top}_$corner.lib
