name,figure,value
mltc_beam,bench_firing_cycles,4096
mltc_beam,bench_latency_cycles,40
mltc_beam,cell_area_um2,427035
mltc_beam,core_area_um2,1.42502e+06
mltc_beam,die_area_um2,1.44362e+06
mltc_beam,excepted_endpoints,0
mltc_beam,exceptions,2
mltc_beam,hold_slack_ns,-0.035488
mltc_beam,latency_spread_cycles,0
mltc_beam,period_ns,8.695
mltc_beam,power_mw,34.4655
mltc_beam,setup_slack_ns,0.130131
mltc_beam,synth_cells,18530
mltc_beam,timed_endpoints,14058
mltc_beam,wire_length_um,1.41435e+06
