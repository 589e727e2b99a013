name,figure,value
bf_part,bench_angle_cycles,10266
bf_part,bench_beamform_end_ns,86990.3
bf_part,bench_beamform_start_ns,18501.5
bf_part,cell_area_um2,590135
bf_part,core_area_um2,1.67061e+06
bf_part,die_area_um2,1.67563e+06
bf_part,excepted_endpoints,12
bf_part,exceptions,7
bf_part,hold_slack_ns,0.025162
bf_part,max_delays_ns,4
bf_part,period_ns,8.333
bf_part,power_mw,81.302
bf_part,setup_slack_ns,0.169288
bf_part,synth_cells,32590
bf_part,timed_endpoints,21239
bf_part,wire_length_um,1.89906e+06
