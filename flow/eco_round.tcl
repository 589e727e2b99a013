source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] $level routing.tcl]
source [file join [file dirname [info script]] decap.tcl]

# A metal-and-placement ECO on the routed layout: only the nets whose cells or pins changed are
# routed again, so the rest of the routing, and its timing, stays as it is.
open_checkpoint_corners 11_eco
set_thread_count $route_threads
set block [ord::get_db_block]
read_flow_constraints
set_layer_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Extraction runs in a session of its own, because it reorders the wires it reads and drops the
# router's minimum-area patches.
set spef $build_dir/reports/eco_round.spef
set snapshot $build_dir/reports/eco_round.odb
write_db $snapshot
exec env EXTRACT_DB=$snapshot EXTRACT_SPEF=$spef openroad -no_init -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
file delete $snapshot
foreach corner {slow fast} { read_spef -corner $corner $spef }
read_flow_constraints_propagated

begin_report eco_round
report {report_worst_slack -max -digits 3}
report {report_worst_slack -min -digits 3}
report {report_tns -digits 3}

if {!$eco_repair} {
  note "no repair at this level"
  save_checkpoint 12_eco
  exit
}

# cells and net connections before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
}

foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_last_gasp -setup_margin 0.05
repair_timing -hold -hold_margin 0.03

# Where the repair needs more room than the rows keep free beside the decap, the decap gives way and
# is put back in the gaps that remain after legalisation.
set decap_refilled 0
if {[catch {detailed_placement} message]} {
  puts "legalisation with the decap in place failed: $message"
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  detailed_placement
  fill_decap
  set decap_refilled 1
}
global_connect

# nets on a cell that is new, resized or moved, and nets whose pins changed
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build_dir/reports/eco_round_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [check_antennas -report_file $build_dir/reports/eco_round_antenna.rpt]
if {$violations > 0} {
  repair_antennas -ratio_margin 20 -iterations 1
  detailed_route -output_drc $build_dir/reports/eco_round_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [check_antennas -report_file $build_dir/reports/eco_round_antenna.rpt]
}

filler_placement -prefix FILLER_ $filler_cells
global_connect

note "nets touched by the repair: [dict size $touched], of which routed before: $rerouted"
note "decap taken out and put back for the repair: $decap_refilled"
note "routing violations: [detailed_route_num_drvs]"
note "antenna violations after the ECO route: $violations"
report {check_placement -verbose}

save_checkpoint 12_eco
