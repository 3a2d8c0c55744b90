# Constraint and supply check
source [file dirname [file dirname [info script]]]/common/setup.tcl

# load the design and judge it
read_db $::env(CHECK_ODB)
read_timing_libraries
set_parasitics_model
read_constraints $::env(SDC_FILE)
judge_design
