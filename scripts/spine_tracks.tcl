set level $::env(LEVEL)
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file dirname $::env(DATABASE)] }
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/kit.tcl
source $flow_dir/$level/settings.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set band_height 100.0

proc um {value} { ord::dbu_to_microns $value }

# the spine: between the partitions' two columns, from the i/o strip to the core's top
if {![info exists spine_vertical_layers] || ![info exists partition]} { error "$level has no spine in its settings" }
set west {}
set east {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  if {![$inst isPlaced]} { error "[$inst getName] is not placed" }
  lappend partitions $inst
}
if {[llength $partitions] != 4} { error "expected 4 instances of $partition, found [llength $partitions]" }
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} { lappend west [$box xMax] } elseif {[$box xMin] >= $middle} { lappend east [$box xMin] }
}
if {[llength $west] != 2 || [llength $east] != 2} { error "the partitions do not stand in two columns either side of the core's middle" }
set spine_x0 [tcl::mathfunc::max {*}$west]
set spine_x1 [tcl::mathfunc::min {*}$east]
if {$spine_x1 <= $spine_x0} { error "no gap between the partition columns" }
set strip [odb::dbDoubleProperty_find $block io_strip_top]
if {$strip eq "NULL"} { error "the database has no io_strip_top property" }
set spine_y0 [ord::microns_to_dbu [$strip getValue]]
set spine_y1 [$core yMax]
if {$spine_y1 <= $spine_y0} { error "the i/o strip reaches the core's top" }

# tracks in the spine, and the reach within which a shape takes one
set layers {}
foreach name $spine_vertical_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  if {[$layer getDirection] ne "VERTICAL"} { error "$name does not run north-south" }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "no track grid on $name" }
  set xs [lsort -integer [lmap x [$grid getGridX] { expr {$x >= $spine_x0 && $x <= $spine_x1 ? $x : [continue]} }]]
  if {![llength $xs]} { error "no $name track in the spine" }
  dict set layers $name [dict create xs $xs first [lindex $xs 0] pitch [expr {[lindex $xs 1] - [lindex $xs 0]}] \
    reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]
}

# A shape takes every track whose wire at minimum width would come closer to it than the minimum
# spacing, over the shape's height.
array set taken {}
proc take {layer_name x0 y0 x1 y1 owner} {
  global layers spine_y0 spine_y1 taken
  if {![dict exists $layers $layer_name] || $y1 <= $spine_y0 || $y0 >= $spine_y1} { return 0 }
  set layer [dict get $layers $layer_name]
  set first [dict get $layer first]
  set pitch [dict get $layer pitch]
  set reach [dict get $layer reach]
  set count [llength [dict get $layer xs]]
  set low [expr {max(0, int(floor(double($x0 - $reach - $first) / $pitch)))}]
  set high [expr {min($count - 1, int(ceil(double($x1 + $reach - $first) / $pitch)))}]
  set hits 0
  for {set index $low} {$index <= $high} {incr index} {
    set x [expr {$first + $index * $pitch}]
    if {$x0 < $x + $reach && $x1 > $x - $reach} {
      lappend taken($layer_name,$index) [list [expr {max($y0, $spine_y0)}] [expr {min($y1, $spine_y1)}] $owner]
      incr hits
    }
  }
  return $hits
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Each net counts for the partition pin or top port that it reaches, through buffers and inverters
# where repair put them between, and otherwise as the top's own logic. Buses are named without their
# bit index.
proc pin_group {name} { regsub {\[.*$} $name {} }
set groups [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getSigType] eq "CLOCK"} { dict set groups [$net getName] clock; continue }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition} {
      dict set groups [$net getName] [pin_group [[$iterm getMTerm] getName]]
      break
    }
  }
  if {[dict exists $groups [$net getName]]} continue
  foreach bterm [$net getBTerms] { dict set groups [$net getName] [pin_group [$bterm getName]] }
}
set links [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ([$iterm isInputSignal] || [$iterm isOutputSignal])} { lappend ends [$net getName] }
  }
  if {[llength $ends] != 2} continue
  lassign $ends a b
  dict lappend links $a $b
  dict lappend links $b $a
}
set frontier [dict keys $groups]
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    if {![dict exists $links $name]} continue
    foreach other [dict get $links $name] {
      if {[dict exists $groups $other]} continue
      dict set groups $other [dict get $groups $name]
      lappend next $other
    }
  }
  set frontier $next
}

# routed wires and vias
set routed 0
set unrouted 0
set shapes 0
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getTermCount] > 1} { incr unrouted }
    continue
  }
  incr routed
  set name [$net getName]
  set owner [expr {[dict exists $groups $name] ? [dict get $groups $name] : "top logic"}]
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [via_boxes $via $x $y] { incr shapes [take {*}$box $owner] }
      } else {
        incr shapes [take [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner]
      }
    }
  }
}
if {!$routed} { error "no net in the database has a routed wire" }
if {$unrouted} { error "$unrouted nets with more than one pin have no routed wire" }
if {!$shapes} { error "no routed wire or via on [join $spine_vertical_layers { or }] in the spine" }

# supply grid and blockages
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach piece [via_boxes $via $x $y] { take {*}$piece "power grid" }
      } else {
        take [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "power grid"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL"} continue
  take [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage
}

# covered length of a list of {y0 y1 ...} intervals
proc covered {intervals} {
  set total 0
  set end ""
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$end eq "" || $low > $end} {
      if {$end ne ""} { incr total [expr {$end - $start}] }
      set start $low
      set end $high
    } elseif {$high > $end} {
      set end $high
    }
  }
  if {$end ne ""} { incr total [expr {$end - $start}] }
  return $total
}

# bands of the spine's height
set step [ord::microns_to_dbu $band_height]
set bands {}
for {set low [expr {$spine_y0 / $step * $step}]} {$low < $spine_y1} {incr low $step} {
  lappend bands [list [expr {max($low, $spine_y0)}] [expr {min($low + $step, $spine_y1)}]]
}

set names [dict keys $layers]
array set free {}
array set clear {}
array set use {}
foreach name $names {
  set count [llength [dict get $layers $name xs]]
  for {set index 0} {$index < $count} {incr index} {
    set intervals [expr {[info exists taken($name,$index)] ? $taken($name,$index) : {}}]
    foreach band $bands {
      lassign $band low high
      set inside {}
      set by_owner [dict create]
      foreach interval $intervals {
        lassign $interval y0 y1 owner
        if {$y1 <= $low || $y0 >= $high} continue
        set piece [list [expr {max($y0, $low)}] [expr {min($y1, $high)}]]
        lappend inside $piece
        dict lappend by_owner $owner $piece
      }
      set used [covered $inside]
      incr free($low,$name) [expr {$high - $low - $used}]
      incr clear($low,$name) [expr {!$used}]
      if {![info exists use($low,$name)]} { set use($low,$name) [dict create] }
      dict for {owner pieces} $by_owner { dict incr use($low,$name) $owner [covered $pieces] }
    }
  }
}

puts "\n$level spine from x [format %.2f [um $spine_x0]] to [format %.2f [um $spine_x1]] um,\
  y [format %.2f [um $spine_y0]] to [format %.2f [um $spine_y1]] um"
foreach name $names {
  puts "$name: [llength [dict get $layers $name xs]] tracks at a pitch of [format %.2f [um [dict get $layers $name pitch]]] um"
}
puts "routed nets: $routed"
puts "\nfree tracks: mean over each band's height, and those free over the whole band"
set header [format "%-16s" "band (um)"]
foreach name $names { append header [format "  %8s %5s %5s" $name free clear] }
puts $header
foreach band $bands {
  lassign $band low high
  set line [format "%7.1f - %6.1f " [um $low] [um $high]]
  foreach name $names {
    set count [llength [dict get $layers $name xs]]
    set mean [expr {double($free($low,$name)) / ($high - $low)}]
    append line [format "  %8d %5.0f %5d" $count $mean $clear($low,$name)]
  }
  puts $line
}

puts "\ntracks taken by bus (mean over each band's height, 5 tracks or more)"
foreach band $bands {
  lassign $band low high
  foreach name $names {
    set owners [lsort -integer -decreasing -stride 2 -index 1 $use($low,$name)]
    set text {}
    foreach {owner length} $owners {
      set tracks [expr {double($length) / ($high - $low)}]
      if {$tracks >= 5} { lappend text [format "%s %.0f" $owner $tracks] }
    }
    puts [format "%7.1f - %6.1f %-7s %s" [um $low] [um $high] $name [join $text {, }]]
  }
}
