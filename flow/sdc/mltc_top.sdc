# Top constraints
# The flow reads this file with no mode set, so scan_en stays free and shift paths are repaired too.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# clk
set clk_period [expr {$mode eq "shift" ? 50.0 : 8.695}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# pclk
set pclk_period [expr {$mode eq "shift" ? 50.0 : 25.0}]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode is static in every mode: low in function and in the flow, high in shift, where it bypasses the reset
# synchronizers. Holding it keeps the reset bypass out of the functional paths.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]
# Function holds the scan enable low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift holds the scan enable high.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
# Shift holds both resets released, since test_mode hands them straight to every flop and an asserted reset would
# clear the chains. Function times them through their synchronizers.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {rst_n presetn}]
}

# electrical environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# beamformer lanes
set_input_delay {*}$outside -max 3.9 [get_ports {bf_valid[*] bf_data[*] bf_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bf_valid[*] bf_data[*] bf_tag[*]}]
set_output_delay {*}$outside -max 3.9 [get_ports bf_ready[*]]
set_output_delay {*}$outside -min 0 [get_ports bf_ready[*]]

# scan converter
set_input_delay {*}$outside -max 3.5 [get_ports sc_ready]
set_input_delay {*}$outside -min 0 [get_ports sc_ready]
set_output_delay {*}$outside -max 3.5 [get_ports {sc_valid sc_data[*] sc_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sc_valid sc_data[*] sc_tag[*]}]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 11.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 11.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains, half of the clock's period each way
set clk_scan_in {}
set clk_scan_out {}
for {set index 0} {$index < 19} {incr index} {
  lappend clk_scan_in scan_in[$index]
  lappend clk_scan_out scan_out[$index]
}
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$apb_outside -max [expr {0.5 * $pclk_period}] [get_ports scan_in[19]]
set_input_delay {*}$apb_outside -min 0 [get_ports scan_in[19]]
set_output_delay {*}$apb_outside -max [expr {0.5 * $pclk_period}] [get_ports scan_out[19]]
set_output_delay {*}$apb_outside -min 0 [get_ports scan_out[19]]
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  # scan_en settles long before a shift starts, so the flow gives its tree into the partitions a second cycle.
  # Sign-off holds it constant in both modes and never reads this.
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}

# asynchronous resets
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set resets [get_ports {rst_n presetn}]
# The resets assert asynchronously and release through two-flop synchronizers. Bound them by one clk period without
# clock latency so that every domain sees the change within a cycle.
set_max_delay -ignore_clock_latency 8.695 -from $resets
# Hold has no meaning for an asynchronous level, so the resets keep only the bound above.
set_false_path -hold -from $resets

# crossings between pclk and clk
# The APB request, acknowledge and held address and data cross through two-flop synchronizers, with the data held
# stable until the far side has seen the request. Bound each direction by one clk period without clock latency.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [get_clocks pclk]
# Hold between the asynchronous clocks has no meaning, so the crossings keep only the bound above.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
