source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One mode at one corner, with that corner's aclk offset in the constraints. A mode read on top of
# another keeps that mode's case analysis (rst_n held high in shift), so each mode has a session.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
if {$mode ni {func shift bist}} { error "TIMING_MODE is $mode, expected func, shift or bist" }
set ::env(SIGNOFF_ROLE) $corner
read_views $corner
read_db $::env(TIMING_DB)
foreach pass {1 2} {
  read_constraints sdc/$top.$mode.sdc
  set_propagated_clock [all_clocks]
}

# lines of {kind mode corner check endpoint value}: the worst slack, the total negative slack and
# each violating endpoint
set stream [open $::env(TIMING_OUT) w]
foreach {check path_delay spef} [list setup max $::env(TIMING_SPEF) hold min $::env(TIMING_BARE_SPEF)] {
  read_spef [corner_spef $spef $corner]
  set worst [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst]} { error "$mode $corner: no $check path" }
  puts $stream [list worst $mode $corner $check - [format %.3f [get_property [lindex $worst 0] slack]]]
  sta::redirect_string_begin
  report_tns -$path_delay -digits 3
  set text [sta::redirect_string_end]
  if {![regexp "tns $path_delay (\\S+)" $text -> total]} { error "$mode $corner: cannot read '$text'" }
  puts $stream [list tns $mode $corner $check - $total]
  foreach path [find_timing_paths -path_delay $path_delay -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    puts $stream [list endpoint $mode $corner $check [get_full_name [get_property $path endpoint]] \
      [format %.3f [get_property $path slack]]]
  }
}
close $stream
