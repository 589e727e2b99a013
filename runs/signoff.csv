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
bf_top,cell_area_um2,509670
bf_top,core_area_um2,6.9901e+06
bf_top,die_area_um2,7.23098e+06
bf_top,excepted_endpoints,28
bf_top,exceptions,13
bf_top,hold_slack_ns,0.032202
bf_top,max_delays_ns,6
bf_top,period_ns,8.333
bf_top,power_mw,292.92
bf_top,setup_slack_ns,0.379131
bf_top,synth_cells,12523
bf_top,timed_endpoints,32340
bf_top,wire_length_um,2.67185e+06
