name,figure,value
mltc_beam,bench_firing_cycles,4096
mltc_beam,bench_interval_busy_end_ns,213230
mltc_beam,bench_interval_end_ns,390107
mltc_beam,bench_interval_input_end_ns,230692
mltc_beam,bench_interval_start_ns,195082
mltc_beam,bench_latency_cycles,40
mltc_beam,bench_min_latency_cycles,40
mltc_beam,cell_area_um2,441794
mltc_beam,core_area_um2,1.42502e+06
mltc_beam,die_area_um2,1.44362e+06
mltc_beam,excepted_endpoints,0
mltc_beam,exceptions,2
mltc_beam,hold_slack_ns,0.101052
mltc_beam,latency_spread_cycles,0
mltc_beam,period_ns,8.695
mltc_beam,power_mw,34.9164
mltc_beam,setup_slack_ns,0.027217
mltc_beam,synth_cells,18558
mltc_beam,timed_endpoints,14060
mltc_beam,wire_length_um,1.481e+06
mltc_top,bench_firing_cycles,4096
mltc_top,bench_interval_busy_end_ns,269293
mltc_top,bench_interval_end_ns,446109
mltc_top,bench_interval_idle_start_ns,286694
mltc_top,bench_interval_input_end_ns,286694
mltc_top,bench_interval_start_ns,251084
mltc_top,cell_area_um2,371386
mltc_top,core_area_um2,8.31859e+06
mltc_top,die_area_um2,8.45353e+06
mltc_top,excepted_endpoints,334
mltc_top,exceptions,10
mltc_top,hold_slack_ns,0.012671
mltc_top,max_delays_ns,8.695
mltc_top,period_ns,8.695
mltc_top,power_mw,168.373
mltc_top,setup_slack_ns,0.135429
mltc_top,synth_cells,8215
mltc_top,timed_endpoints,13504
mltc_top,wire_length_um,1.95175e+06
mltc_top_output_status,bench_firing_cycles,4096
mltc_top_output_status,bench_interval_busy_end_ns,269293
mltc_top_output_status,bench_interval_end_ns,446109
mltc_top_output_status,bench_interval_idle_start_ns,286694
mltc_top_output_status,bench_interval_input_end_ns,286694
mltc_top_output_status,bench_interval_start_ns,251084
mltc_top_output_status,cell_area_um2,330186
mltc_top_output_status,core_area_um2,8.31859e+06
mltc_top_output_status,die_area_um2,8.45353e+06
mltc_top_output_status,excepted_endpoints,330
mltc_top_output_status,exceptions,10
mltc_top_output_status,hold_slack_ns,0.048845
mltc_top_output_status,max_delays_ns,8.695
mltc_top_output_status,period_ns,8.695
mltc_top_output_status,power_mw,169.313
mltc_top_output_status,setup_slack_ns,0.095831
mltc_top_output_status,synth_cells,8371
mltc_top_output_status,timed_endpoints,12985
mltc_top_output_status,wire_length_um,1.9625e+06
