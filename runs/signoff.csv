name,figure,value
bf_part,bench_angle_cycles,18458
bf_part,bench_beamform_end_ns,155262
bf_part,bench_beamform_start_ns,18501.5
bf_part,cell_area_um2,384765
bf_part,core_area_um2,1.30874e+06
bf_part,die_area_um2,1.31268e+06
bf_part,excepted_endpoints,0
bf_part,exceptions,4
bf_part,hold_slack_ns,0.031002
bf_part,period_ns,8.333
bf_part,power_mw,65.7678
bf_part,setup_slack_ns,0.273604
bf_part,synth_cells,18511
bf_part,timed_endpoints,18702
bf_part,wire_length_um,1.47373e+06
bf_top,bench_angle_cycles,18458
bf_top,bench_beamform_end_ns,155262
bf_top,bench_beamform_start_ns,18501.5
bf_top,cell_area_um2,514812
bf_top,core_area_um2,7.00329e+06
bf_top,die_area_um2,7.24432e+06
bf_top,excepted_endpoints,16
bf_top,exceptions,10
bf_top,hold_slack_ns,0.032571
bf_top,max_delays_ns,2
bf_top,period_ns,8.333
bf_top,power_mw,297.96
bf_top,setup_slack_ns,0.212553
bf_top,synth_cells,14813
bf_top,timed_endpoints,34824
bf_top,wire_length_um,2.80436e+06
