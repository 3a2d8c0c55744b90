# Partition constraints with port registers clocked late

source flow/sdc/mltc_beam.sdc

# slow down the clock buffer that feeds the register behind out_valid
set late [lindex [get_fanin -to [get_ports out_valid] -startpoints_only -flat] 0]
set driver [get_pins -of_objects [get_nets -of_objects $late] -filter "direction == output"]
set_timing_derate -early 6.0 -cell_delay [get_cells -of_objects $driver]
set_timing_derate -late 6.0 -cell_delay [get_cells -of_objects $driver]
