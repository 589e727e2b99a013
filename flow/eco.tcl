source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] $level routing.tcl]
source [file join [file dirname [info script]] decap.tcl]
source [file join [file dirname [info script]] eco_check.tcl]

# Timing repair on the routed layout with its extracted parasitics, since placement estimates read
# long routed nets short.
open_checkpoint_corners 10_route
set_thread_count $route_threads
set block [ord::get_db_block]
read_flow_constraints
set_layer_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# A level whose settings leave out the repair is passed on as routed, and ahead of extraction,
# which reorders the wires and drops the router's minimum-area patches.
if {!$eco_repair} {
  begin_report eco
  note "no repair at this level"
  save_checkpoint 11_eco
  exit
}

lassign [extract_snapshot eco_before] snapshot spef bare_spef
set timing_before [stage_timing $snapshot $spef $bare_spef $build_dir/reports/eco_timing_before.txt]
file delete $snapshot
read_corner_spefs $spef
read_flow_constraints_propagated

begin_report eco
report {report_worst_slack -max -digits 3}
report {report_worst_slack -min -digits 3}
report {report_tns -digits 3}

# cells and net connections before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
}

# filler leaves room for the repair; decap stays
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
# small margins, since the final extraction and sign-off's own read the rerouted nets a little apart
global_route -start_incremental
repair_nets
repair_timing -setup -skip_last_gasp -setup_margin 0.05
# hold on the parasitics without fill, its lower bound
read_corner_spefs $bare_spef
repair_hold_by_role 0.03

# Where the repair needs more room than the rows keep free beside the decap, the decap may give way
# and be put back in the gaps that remain after legalisation. That changes far more of the layout
# than the repair, so the stage fails instead, unless the level allows it.
if {![info exists eco_allow_refill]} { set eco_allow_refill 0 }
set decap_refilled 0
if {[catch {detailed_placement} message]} {
  puts "legalisation with the decap in place failed: $message"
  if {!$eco_allow_refill} {
    error "eco: legalisation failed and this level does not allow its decap to be taken out and put back"
  }
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  detailed_placement
  fill_decap
  set decap_refilled 1
}
global_connect

if {![info exists eco_move_limit]} { set eco_move_limit 500 }
set moved [moved_cells $cells_before]
note "cells that were there before and moved: $moved (limit $eco_move_limit)"
if {$moved > $eco_move_limit} {
  error "eco: legalisation moved $moved cells that the repair did not change, over the limit of $eco_move_limit"
}

# Only the nets on new, resized or moved cells, and the nets whose pins changed, are routed again.
# Extraction ran in sessions of its own, so the other wires stay as the router left them.
set touched [touched_nets $cells_before $nets_before]
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
if {$violations > 0} {
  repair_antennas -ratio_margin 20 -iterations [dict get $antenna_iterations eco]
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
}

filler_placement -prefix FILLER_ $filler_cells
global_connect

note "nets touched by the repair: [dict size $touched], of which routed before: $rerouted"
note "decap taken out and put back for the repair: $decap_refilled"
note "routing violations: [detailed_route_num_drvs]"
note "antenna violations after the ECO route: $violations"
report {check_placement -verbose}

lassign [extract_snapshot eco_after] snapshot spef bare_spef
set timing_after [stage_timing $snapshot $spef $bare_spef $build_dir/reports/eco_timing_after.txt]
file delete $snapshot
set failures [closing_check $timing_before $timing_after "timing before and after the repair"]
if {[llength $failures]} {
  error "eco: [llength $failures] endpoints violate anew or lost more than $eco_slack_loss ns"
}

save_checkpoint 11_eco
