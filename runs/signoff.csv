name,figure,value
bf_part,bench_angle_cycles,10266
bf_part,bench_beamform_end_ns,86990.3
bf_part,bench_beamform_start_ns,18501.5
bf_part,cell_area_um2,592333
bf_part,core_area_um2,1.67061e+06
bf_part,die_area_um2,1.67563e+06
bf_part,excepted_endpoints,12
bf_part,exceptions,7
bf_part,hold_slack_ns,0.018513
bf_part,max_delays_ns,4
bf_part,period_ns,8.333
bf_part,power_mw,81.2912
bf_part,setup_slack_ns,0.246718
bf_part,synth_cells,32590
bf_part,timed_endpoints,21239
bf_part,wire_length_um,1.90829e+06
bf_top,bench_angle_cycles,10266
bf_top,bench_beamform_end_ns,86990.3
bf_top,bench_beamform_start_ns,18501.5
bf_top,cell_area_um2,511748
bf_top,core_area_um2,8.98248e+06
bf_top,die_area_um2,9.24821e+06
bf_top,excepted_endpoints,28
bf_top,exceptions,13
bf_top,hold_slack_ns,0.004002
bf_top,max_delays_ns,6
bf_top,period_ns,8.333
bf_top,power_mw,365.15
bf_top,setup_slack_ns,-0.496917
bf_top,synth_cells,13732
bf_top,timed_endpoints,32638
bf_top,wire_length_um,3.03971e+06
