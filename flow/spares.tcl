# Spare-cell groups for a change in metal. Each group holds flops of the design's own scan type on
# the root net of its clock, so that the tree takes them as sinks, tie-high and tie-low cells that
# hold every spare input inactive, and two or more of each logic type. Groups stand on a staggered
# lattice over every placement area, so that each cell lies within spare_reach (Manhattan) of a
# group's centre, and within 150 um of each spare type once the group is laid out and legalised.
set spare_reach 147.0
set spare_share 0.02
set spare_flop sg13g2_sdfrbpq_1
set spare_logic {
  sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_a21oi_1
  sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1
}
# pairs added to every group in turn while the share allows
set spare_extra {sg13g2_a22oi_1 sg13g2_xnor2_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1}

set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# placement areas: the rows, merged into rectangles where they stack with one extent
set spare_areas {}
foreach row [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] {
  set box [$row getBBox]
  set key [list [$box xMin] [$box xMax]]
  if {[dict exists $spare_areas $key] && [lindex [dict get $spare_areas $key] end] == [$box yMin]} {
    dict set spare_areas $key [list [lindex [dict get $spare_areas $key] 0] [$box yMax]]
  } else {
    dict set spare_areas $key [list [$box yMin] [$box yMax]]
  }
}

# Lattice of one area: lines of points across the long side, alternate lines shifted by half a
# pitch. With the end lines at e from the edges, lines s apart and points p apart along a line, every
# point lies within reach when p/2 + s <= 2 reach (between lines) and p/2 + e <= reach (at the edges).
proc lattice_points {length width reach} {
  set best {}
  for {set lines 1} {$lines <= int(ceil($width / $reach)) + 1} {incr lines} {
    if {$lines == 1} {
      set edge [expr {$width / 2.0}]
      set half [expr {$reach - $edge}]
      set spacing 0.0
    } else {
      set edge [expr {min($width / 2.0, max(0.0, ($width - ($lines - 1) * $reach) / ($lines + 1.0)))}]
      set spacing [expr {($width - 2 * $edge) / ($lines - 1)}]
      set half [expr {min(2 * $reach - $spacing, $reach - $edge)}]
    }
    if {$half <= 0} continue
    set steps [expr {max(1, int(ceil($length / (2 * $half))))}]
    set pitch [expr {double($length) / $steps}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
      set across [expr {$edge + $line * $spacing}]
      if {$line % 2 == 0} {
        for {set step 0} {$step <= $steps} {incr step} { lappend points [list [expr {$step * $pitch}] $across $line $step] }
      } else {
        for {set step 0} {$step < $steps} {incr step} { lappend points [list [expr {($step + 0.5) * $pitch}] $across $line $step] }
      }
    }
    if {![llength $best] || [llength $points] < [llength $best]} { set best $points }
  }
  return $best
}

# Group points are held a group's half size inside the area's edges, which the lattice does not
# allow for. Each area's lattice is drawn for a reach that shrinks until a scan of the area at a
# 5 um step finds every point within spare_reach of a group centre.
proc area_points {x0 y0 x1 y1 lattice_reach} {
  global inset_x inset_y
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set points {}
  if {$width >= $height} {
    foreach point [lattice_points $width $height $lattice_reach] {
      lassign $point along across line step
      lappend points [list [expr {$x0 + $along}] [expr {$y0 + $across}] $line $step]
    }
  } else {
    foreach point [lattice_points $height $width $lattice_reach] {
      lassign $point along across line step
      lappend points [list [expr {$x0 + $across}] [expr {$y0 + $along}] $line $step]
    }
  }
  lmap point $points {
    lassign $point x y line step
    list [expr {min(max($x, $x0 + $inset_x), $x1 - $inset_x)}] [expr {min(max($y, $y0 + $inset_y), $y1 - $inset_y)}] $line $step
  }
}

proc area_reach {x0 y0 x1 y1 points} {
  set step [ord::microns_to_dbu 5.0]
  set worst 0
  for {set x $x0} {$x <= $x1} {incr x $step} {
    for {set y $y0} {$y <= $y1} {incr y $step} {
      set nearest inf
      foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $worst} { set worst $nearest }
    }
  }
  return $worst
}

set reach [ord::microns_to_dbu $spare_reach]
set inset_x [ord::microns_to_dbu 14.0]
set inset_y [expr {2 * $row_height}]
set points {}
set area_index 0
dict for {extent span} $spare_areas {
  lassign $extent x0 x1
  lassign $span y0 y1
  set lattice_reach $reach
  while {1} {
    set points_here [area_points $x0 $y0 $x1 $y1 $lattice_reach]
    if {[area_reach $x0 $y0 $x1 $y1 $points_here] <= $reach} break
    set lattice_reach [expr {$lattice_reach - [ord::microns_to_dbu 2.0]}]
    if {$lattice_reach < $reach / 2} { error "no spare lattice reaches every point of area $area_index" }
  }
  foreach point $points_here {
    lassign $point x y line step
    lappend points [list $x $y "${area_index}_${line}_$step" $x0 $y0 $y1]
  }
  incr area_index
}

# spare flops on every clock port, the first of them in every group
set spare_clocks [expr {[info exists clock_ports] ? $clock_ports : {clk}}]

# Every group gets a flop on the level's main clock. A second clock's flops go to the fewest groups
# that bring each of its registers within reach of one, chosen greedily, with 12 um kept back for the
# registers' later moves (run top-24's placement with a full reach: 149.5 um after the tree).
set clock_nets {}
foreach name $spare_clocks {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "spare clock $name has no port net" }
  dict set clock_nets $name [$port getNet]
}
set group_clocks_list [lrepeat [llength $points] [list [lindex $spare_clocks 0]]]
foreach name [lrange $spare_clocks 1 end] {
  set registers {}
  foreach iterm [[dict get $clock_nets $name] getITerms] {
    if {[$iterm isInputSignal]} { lappend registers [[$iterm getInst] getLocation] }
  }
  set reached [lrepeat [llength $points] {}]
  set index 0
  foreach location $registers {
    lassign $location rx ry
    set nearest {}
    set nearest_distance inf
    set group 0
    foreach point $points {
      set distance [expr {abs($rx - [lindex $point 0]) + abs($ry - [lindex $point 1])}]
      if {$distance <= $reach - [ord::microns_to_dbu 12.0]} { lset reached $group [concat [lindex $reached $group] $index] }
      if {$distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
      incr group
    }
    # a register that no group reaches with the margin takes its nearest
    if {$nearest_distance > $reach - [ord::microns_to_dbu 12.0]} { lset reached $nearest [concat [lindex $reached $nearest] $index] }
    incr index
  }
  set uncovered [dict create]
  for {set index 0} {$index < [llength $registers]} {incr index} { dict set uncovered $index 1 }
  while {[dict size $uncovered]} {
    set best -1
    set best_count 0
    for {set group 0} {$group < [llength $points]} {incr group} {
      set count 0
      foreach index [lindex $reached $group] { if {[dict exists $uncovered $index]} { incr count } }
      if {$count > $best_count} {
        set best $group
        set best_count $count
      }
    }
    if {$best < 0} { error "[dict size $uncovered] registers on $name are beyond every spare group's reach" }
    foreach index [lindex $reached $best] { dict unset uncovered $index }
    lset group_clocks_list $best [concat [lindex $group_clocks_list $best] $name]
  }
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Group contents: one flop for each clock of the group, a tie-high and a tie-low cell, and a pair of
# each logic type. Further pairs are added to every group in turn while the spares stay within
# spare_share of the final cell area, which the tree and the repairs make larger than the placed
# area by the level's growth factor.
lassign [count_cells] cells buffers cell_area
set final_area [expr {$cell_area * $spare_area_growth}]
set base_area [expr {[master_area [lindex $tie_high 0]] + [master_area [lindex $tie_low 0]]}]
foreach name $spare_logic { set base_area [expr {$base_area + 2 * [master_area $name]}] }
set total_area 0.0
foreach clocks $group_clocks_list {
  set total_area [expr {$total_area + $base_area + [llength $clocks] * [master_area $spare_flop]}]
}
set extra {}
foreach name $spare_extra {
  set added [expr {2 * [llength $points] * [master_area $name]}]
  if {$total_area + $added > $spare_share * ($final_area + $total_area + $added)} break
  lappend extra $name
  set total_area [expr {$total_area + $added}]
}

proc fence_group {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

proc snap {value step} { expr {int(round(double($value) / $step)) * $step} }

proc spare_cell {name master_name low_net} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $low_net }
  }
  return $inst
}

# A group's cells are laid out in four rows about its point. Single cells are centred, one to a row,
# and the two copies of each type are placed point-symmetric about the centre, so that the nearer
# copy is no farther than the centre from any cell outside the group.
set lanes 4
set row_orients [dict create]
foreach row [$block getRows] { dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient] }
set spares {}
set counts [dict create]
set group_sizes {}
foreach point $points clocks $group_clocks_list {
  lassign $point x y tag area_x0 area_y0 area_y1
  set prefix "spare_$tag"
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]

  set singles {}
  set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] ${prefix}_tielo]
  [$tie findITerm [lindex $tie_low 1]] connect $low_net
  lappend singles $tie
  set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] ${prefix}_tiehi]
  [$tie findITerm [lindex $tie_high 1]] connect $high_net
  lappend singles $tie
  foreach clock $clocks {
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${prefix}_flop_$clock]
    foreach pin {D SCD SCE} { [$flop findITerm $pin] connect $low_net }
    [$flop findITerm RESET_B] connect $high_net
    [$flop findITerm CLK] connect [dict get $clock_nets $clock]
    lappend singles $flop
    dict incr counts "$spare_flop on $clock"
  }
  set pairs {}
  set index 0
  foreach name [concat $spare_logic $extra] {
    lappend pairs [list [spare_cell ${prefix}_$index $name $low_net] [spare_cell ${prefix}_[expr {$index + 1}] $name $low_net]]
    incr index 2
    dict incr counts $name 2
  }

  set y_base [expr {$area_y0 + [snap [expr {$y - $area_y0}] $row_height] - 2 * $row_height}]
  set y_base [expr {min(max($y_base, $area_y0), $area_y1 - $lanes * $row_height)}]
  set x_centre [expr {$area_x0 + [snap [expr {$x - $area_x0}] $site_width]}]
  set left_edge [lrepeat $lanes 0]
  set right_edge [lrepeat $lanes 0]
  set lane_order {1 2 0 3}
  foreach inst $singles {
    set lane [lindex $lane_order 0]
    foreach candidate $lane_order {
      if {[lindex $left_edge $candidate] < [lindex $left_edge $lane]} { set lane $candidate }
    }
    set width [[$inst getMaster] getWidth]
    set half [expr {$width / 2 / $site_width * $site_width}]
    set left [expr {[lindex $left_edge $lane] == 0 ? $x_centre - $half : $x_centre - [lindex $left_edge $lane] - $width}]
    if {[lindex $left_edge $lane] == 0} {
      lset left_edge $lane $half
      lset right_edge $lane [expr {$width - $half}]
    } else {
      lset left_edge $lane [expr {[lindex $left_edge $lane] + $width}]
    }
    $inst setLocation $left [expr {$y_base + $lane * $row_height}]
  }
  foreach pair $pairs {
    lassign $pair first second
    set lane 0
    set best inf
    for {set candidate 0} {$candidate < $lanes} {incr candidate} {
      set offset [expr {max([lindex $left_edge $candidate], [lindex $right_edge [expr {$lanes - 1 - $candidate}]])}]
      if {$offset < $best} {
        set best $offset
        set lane $candidate
      }
    }
    set mirror [expr {$lanes - 1 - $lane}]
    set width [[$first getMaster] getWidth]
    $first setLocation [expr {$x_centre - $best - $width}] [expr {$y_base + $lane * $row_height}]
    $second setLocation [expr {$x_centre + $best}] [expr {$y_base + $mirror * $row_height}]
    lset left_edge $lane [expr {$best + $width}]
    lset right_edge $mirror [expr {$best + $width}]
  }

  # the layout is legal as drawn, so it is kept firm and the logic placed there moves instead
  set group [fence_group $x $y]
  set members [concat $singles {*}$pairs]
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    $inst setOrient [dict get $row_orients $inst_y]
    $inst setLocation $inst_x $inst_y
    $inst setPlacementStatus FIRM
    if {$group ne ""} { $group addInst $inst }
  }
  lappend spares {*}$members
  lappend group_sizes [llength $members]
}
global_connect
foreach inst $spares { $inst setDoNotTouch 1 }

begin_report spares
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
note [format "%d spare groups of %d to %d cells within %.0f um, %.0f um2 against %.0f um2 of cells expected at the end (%.2f%%)" \
  [llength $points] [tcl::mathfunc::min {*}$group_sizes] [tcl::mathfunc::max {*}$group_sizes] $spare_reach $spare_area \
  $final_area [expr {100.0 * $spare_area / ($final_area + $spare_area)}]]
dict for {name count} $counts { note "$name: $count" }
note "tie cells: [llength $points] [lindex $tie_low 0], [llength $points] [lindex $tie_high 0]"
