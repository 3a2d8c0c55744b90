# Stand-in top constraints
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]

# STANDIN_PERIOD shortens the clock for the negative-slack test.
set period [expr {[info exists ::env(STANDIN_PERIOD)] ? $::env(STANDIN_PERIOD) : 8.695}]
if {$mode eq "shift"} {
  set period 50.0
}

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
# The scan enable is held as the top holds it, low in function and high in shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# electrical environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# clock branches
# The stand-in has no clock tree. The feeds of its copies get a fixed delay, and the branch to its own registers gets
# the delay that brings them to the copies' mean arrival, as the flow clocks the real top.
source /opt/signoff/sdc.tcl
set_propagated_clock [get_clocks clk]
foreach feed {clock_beam0 clock_beam1} {
  set_assigned_delay -cell -from [get_pins $feed/A] -to [get_pins $feed/X] 0.1
}

# measure both levels with the branch at zero
set_assigned_delay -cell -from [get_pins clock_top/A] -to [get_pins clock_top/X] 0.0
set memories {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} {
    lappend memories [get_name $cell]
  }
}
set own {}
set inside {}
dict for {pin corners} [dict get [::clock_arrival::latencies $memories] clk] {
  if {[string match u_beam* [get_full_name $pin]]} {
    lappend inside [lindex [dict values $corners] 0]
  } else {
    lappend own [lindex [dict values $corners] 0]
  }
}

# balance the branch
set branch [expr {1e9 * ([tcl::mathop::+ {*}$inside] / [llength $inside] - [tcl::mathop::+ {*}$own] / [llength $own])}]
set_assigned_delay -cell -from [get_pins clock_top/A] -to [get_pins clock_top/X] $branch

# STANDIN_LATE_COPY clocks one copy 120 ps late for the inter-level offset test.
if {[info exists ::env(STANDIN_LATE_COPY)]} {
  set feed clock_[string map {u_ ""} $::env(STANDIN_LATE_COPY)]
  set_assigned_delay -cell -from [get_pins $feed/A] -to [get_pins $feed/X] 0.22
}

# port budgets from the mean clock arrival
set outside [at_mean_arrival clk]
set inputs [get_ports {in_data[*] wt_valid wt_data[*] scan_in[*]}]
set registered [get_ports {in_valid in_tag[*]}]
set outputs [get_ports {in_ready out_valid out_data[*] out_tag[*] scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.3 * $period}] [concat $inputs $registered]
# in_valid and wt_valid feed the enable of the partition's core clock gate, so they keep the partition's own budget.
set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports {in_valid wt_valid}]
set_input_delay {*}$outside -min 0 $inputs
# The stand-in has no hold buffers ahead of its own input registers, so their ports are held for 0.3 ns instead.
set_input_delay {*}$outside -min 0.3 $registered
set_output_delay {*}$outside -max [expr {0.3 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# asynchronous reset
set_input_delay {*}$outside 0 [get_ports rst_n]
# The reset asserts asynchronously and releases through the two-flop synchronizer, so it keeps only a bound.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# Hold has no meaning for an asynchronous level.
set_false_path -hold -from [get_ports rst_n]
