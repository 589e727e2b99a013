source [file join [file dirname [info script]] open.tcl]

open_checkpoint 5_pdn
read_constraints sdc/$top.func.sdc
set_layer_parasitics
set_routing_layers -signal $signal_layers
set_dont_use [concat $dont_use_cells $delay_cells]
set block [ord::get_db_block]

# placement areas: the rows, merged into rectangles where they stack with one extent
set areas {}
foreach row [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] {
  set box [$row getBBox]
  set key [list [$box xMin] [$box xMax]]
  if {[dict exists $areas $key] && [lindex [dict get $areas $key] end] == [$box yMin]} {
    dict set areas $key [list [lindex [dict get $areas $key] 0] [$box yMax]]
  } else {
    dict set areas $key [list [$box yMin] [$box yMax]]
  }
}

# The initial placement puts a third of the top's cells over the partitions, where the density force
# is flat and Nesterov placement does not converge. Cells that start over a macro are moved to the
# nearest placement area first.
global_placement -density $place_density -skip_nesterov_place
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set covered 0
  foreach box $macros {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set covered 1; break }
  }
  if {!$covered} continue
  set best {}
  dict for {extent span} $areas {
    lassign $extent x0 x1
    lassign $span y0 y1
    set nx [expr {min(max($x, $x0), $x1 - 1)}]
    set ny [expr {min(max($y, $y0), $y1 - 1)}]
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
puts "moved $moved cells off the macros"

set modes [expr {$place_routability ? {-timing_driven -routability_driven} : {-timing_driven}}]
global_placement -density $place_density -skip_initial_place {*}$modes

# supplies of the cells that placement added
global_connect

save_checkpoint 6_global
