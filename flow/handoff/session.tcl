# Hand-off session setup
source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
array set corner_label {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set corner_role {slow slow typ typical fast fast}

# time the partitions at every corner
# The level settings name only the slow and fast views, which are all the flow times, and a corner without a view
# would leave the partitions as black boxes.
if {[info exists partition_master]} {
  foreach corner [array names corner_label] {
    set block_libs($corner) [list $block_view_dir/${partition_master}_$corner.lib]
  }
}
