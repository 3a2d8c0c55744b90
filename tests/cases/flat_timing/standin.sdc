# Stand-in top constraints

# STANDIN_PERIOD shortens the clock for the negative-slack test.
set period [expr {[info exists ::env(STANDIN_PERIOD)] ? $::env(STANDIN_PERIOD) : 8.695}]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Function holds the scan enable low, so the chains through both copies are not timed.
set_case_analysis 0 [get_ports scan_en]

# electrical environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {in_valid in_data[*] in_tag[*] wt_valid wt_data[*] scan_in[*]}]
set outputs [get_ports {in_ready out_valid out_data[*] out_tag[*] scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.3 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.3 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# asynchronous reset
set_input_delay {*}$outside 0 [get_ports rst_n]
# The reset asserts asynchronously and releases through the two-flop synchronizer, so it keeps only a bound.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# Hold has no meaning for an asynchronous level.
set_false_path -hold -from [get_ports rst_n]
