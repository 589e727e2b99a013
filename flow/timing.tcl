source [file join [file dirname [info script]] open.tcl]

# slow corner, ideal clocks, placement parasitics, derates and uncertainty from the SDC
open_checkpoint 7_placed slow
read_constraints sdc/$top.func.sdc
set_layer_parasitics
estimate_parasitics -placement

begin_report timing
report {check_setup -verbose}
report {report_tns -digits 3}
report {report_wns -digits 3}
report {report_worst_slack -max -digits 3}
report {report_worst_slack -min -digits 3}
report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report {report_design_area}

# worst paths of each group, one per endpoint, worst first
set paths "-group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack -digits 3"
begin_report timing_paths
report "report_checks -path_delay max $paths -fields {slew cap fanout}"
begin_report timing_endpoints
report "report_checks -path_delay max $paths -format summary"
report "report_checks -path_delay min $paths -format summary"
