source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow eco_check.tcl]

# The closing check of the ECO stages, run on three copies of one routed database with the same
# parasitics: as it stands, with the last buffer before the worst setup endpoint taken for
# sg13g2_dlygate4sd1_1, and then for sg13g2_dlygate4sd3_1. The first step must fail the check on new
# violating endpoints and the second on violating endpoints that lost more than the slack margin.
# CHECK_DB names the database and CHECK_SPEF and CHECK_BARE_SPEF its extractions with and without
# fill; the copies and reports go to BUILD_DIR, which should be a scratch folder.
set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set bare_spef $::env(CHECK_BARE_SPEF)
read_views slow
read_db $database
foreach pass {1 2} {
  read_constraints sdc/$top.func.sdc
  set_propagated_clock [all_clocks]
}
read_spef [corner_spef $spef slow]

# the buffer nearest the endpoint on the worst path
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
set endpoint [get_full_name [get_property $path endpoint]]
set buffer ""
foreach point [lreverse [get_property $path points]] {
  set pin [get_property $point pin]
  set cell [get_cells -of_objects $pin]
  if {[string match sg13g2_buf_* [get_property $cell ref_name]] && [get_property $pin direction] eq "output"} {
    set buffer [get_full_name $cell]
    break
  }
}
if {$buffer eq ""} { error "no buffer on the worst path to $endpoint" }

begin_report eco_check_test
note "worst setup endpoint $endpoint at [format %.3f [get_property $path slack]] ns, buffer $buffer ([get_property [get_cells $buffer] ref_name])"
set inst [[ord::get_db_block] findInst $buffer]
set copies {}
foreach {name master} {as_routed "" slower sg13g2_dlygate4sd1_1 slowest sg13g2_dlygate4sd3_1} {
  if {$master ne ""} { $inst swapMaster [[ord::get_db] findMaster $master] }
  write_db $build_dir/reports/eco_check_$name.odb
  lappend copies $name [stage_timing $build_dir/reports/eco_check_$name.odb $spef $bare_spef \
    $build_dir/reports/eco_check_$name.txt]
}

set failed 0
foreach {from to kind} {as_routed slower new slower slowest worse} {
  set failures [closing_check [dict get $copies $from] [dict get $copies $to] "closing check from $from to $to"]
  set found [llength [lsearch -all -index 0 -exact $failures $kind]]
  note "closing check from $from to $to: [llength $failures] failures, $found of kind $kind"
  if {!$found} { set failed 1 }
}
if {$failed} { error "the closing check passed a degraded copy" }
