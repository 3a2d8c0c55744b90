# Parasitics and constraints of the final layout
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl

# load the final database
load_stage $build_dir/final.odb

# extract every corner and time the two that are loaded
extract_corners $build_dir/$design_top [list slow typ fast] [list slow fast]
write_sdc -no_timestamp $build_dir/$design_top.sdc

# report the final timing, tree and antennas
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_stage final
check_antennas -report_file $build_dir/reports/final_antenna.rpt
