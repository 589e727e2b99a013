source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]

source [file join [file dirname [info script]] $level routing.tcl]

open_checkpoint_corners 8_cts
read_flow_constraints_propagated
set_layer_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

if {[llength [info procs before_global_route]]} { before_global_route }

# Metal2 and Metal3 carry most pin access, so they keep more of their tracks for detailed routing
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension $macro_extension
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Repair on the global routes' parasitics, with the port budgets read again for the clock arrivals
# that they give, then route again. Incremental routing stops on the few overflows that detailed
# routing clears (GRT-0232), so the whole design is routed a second time.
if {$route_repair} {
  estimate_parasitics -global_routing
  read_flow_constraints_propagated
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -skip_last_gasp -setup_margin $setup_margin_routed
  repair_timing -hold -hold_margin $hold_margin_routed
  detailed_placement
  global_connect
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $build_dir/reports/congestion.rpt -verbose
}

# Decap fills the row gaps before detailed routing, where its supply shapes are routed round, widest
# cell first; what is left of a gap gets plain filler after routing. filler_placement cannot leave a
# remainder, so the gaps are filled here.
set db [ord::get_db]
set decap_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} \
  [lmap name $decap_cells { $db findMaster $name }]]
# each gap keeps a few sites free for antenna diodes and later repairs
set decap_keep [expr {$decap_keep_sites * [ord::microns_to_dbu $site_width]}]
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  # macros and tall cells cover every row they cross
  if {[$box getDY] > [ord::microns_to_dbu [expr {$row_height + 0.01}]]} {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax]} {
        dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set decap_count 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set spans [list [list [$row_box xMax] [$row_box xMax]]]
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {[lindex $span 1] > [$row_box xMin] && [lindex $span 0] < [$row_box xMax]} { lappend spans $span }
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set x [$row_box xMin]
  foreach span $spans {
    lassign $span start end
    while {1} {
      set placed 0
      foreach master $decap_masters {
        if {$x + [$master getWidth] + $decap_keep <= $start} {
          set inst [odb::dbInst_create $block $master DECAP_$decap_count]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr decap_count
          set x [expr {$x + [$master getWidth]}]
          set placed 1
          break
        }
      }
      if {!$placed} break
    }
    set x [expr {max($x, $end)}]
  }
}
global_connect
puts "placed $decap_count decap cells"
check_placement -verbose

# Antennas are repaired on the detailed routes: the incremental global route that repair_antennas
# runs here stops on the few overflows that detailed routing clears.
check_placement -verbose

estimate_parasitics -global_routing
read_flow_constraints_propagated
begin_report groute
report {report_worst_slack -max -digits 3}
report {report_worst_slack -min -digits 3}
report {report_tns -digits 3}
report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report {report_design_area}

save_checkpoint 9_groute
