# Parasitics in a session of their own
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl

# extract the saved database and write one SPEF a corner
read_db $::env(EXTRACT_ODB)
extract_corners $::env(EXTRACT_STEM) [list slow fast] {}
