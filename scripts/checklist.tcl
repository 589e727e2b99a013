source flow/open.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
open_checkpoint $stage
set block [ord::get_db_block]

set table {}
set failures 0
proc um {value} { ord::dbu_to_microns $value }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}
proc clip {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}
proc figure {name value target verdict} {
  lappend ::table [list $name $value $target $verdict]
  if {$verdict eq "FAIL"} { incr ::failures }
}
proc judge {pass} { expr {$pass ? "pass" : "FAIL"} }

# cells by kind; spare groups by grid point
set macros {}
set kinds [dict create logic {} spare {} decap {} fill {}]
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^spare_(\d+_\d+_\d+)_} [$inst getName] -> group]} {
    dict lappend kinds spare $inst
    dict lappend groups $group $inst
  } elseif {[string match sg13g2_decap_* [$master getName]]} {
    dict lappend kinds decap $inst
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    dict lappend kinds fill $inst
  } else {
    dict lappend kinds logic $inst
  }
}
set areas [dict map {kind insts} $kinds {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set area
}]

# outline
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set aspect [expr {max($width, $height) / min($width, $height)}]
set long_edge [expr {$width >= $height ? "south" : "west"}]
figure "die (um)" [format "%.2f x %.2f" $width $height] "" report
figure "die area (mm2)" [format %.3f [expr {$width * $height / 1e6}]] "" report
# "about 1.6:1" is read as within 10%
if {$level eq "bf_top"} {
  figure "aspect ratio" [format "%.2f, long edge %s" $aspect $long_edge] "1.44 to 1.76, long edge south" \
    [judge [expr {$aspect >= 1.44 && $aspect <= 1.76 && $long_edge eq "south"}]]
} else {
  figure "aspect ratio" [format "%.2f, long edge %s" $aspect $long_edge] "" report
}
figure "core area (mm2)" [format %.3f [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) / 1e6}]] "" report

# placement regions, found as the floorplan check finds them
if {$level eq "bf_part"} {
  set south_top $die_y0
  set north_bottom $die_y1
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$y0 < ($die_y0 + $die_y1) / 2} { set south_top [expr {max($south_top, $y1)}] } else { set north_bottom [expr {min($north_bottom, $y0)}] }
  }
  set regions [dict create band [list [list $die_x0 $south_top $die_x1 $north_bottom] $band_utilization]]
} else {
  set block_width [um [[[ord::get_db] findMaster $partition] getWidth]]
  set strip_property [odb::dbDoubleProperty_find $block io_strip_top]
  if {$strip_property eq "NULL"} { error "the floorplan has no io_strip_top property" }
  set strip_top [$strip_property getValue]
  set regions [dict create \
    spine [list [list [expr {$core_x0 + $block_width}] $strip_top [expr {$core_x1 - $block_width}] $core_y1] $top_utilization] \
    strip [list [list $core_x0 $core_y0 $core_x1 $strip_top] $top_utilization]]
  foreach region [$block getRegions] {
    set name [$region getName]
    if {![dict exists $row_adder_patterns $name] && $name ne "final_adder"} continue
    dict set regions $name [list [box_um [lindex [$region getBoundaries] 0]] $adder_density]
  }
  foreach name [dict keys $row_adder_patterns] {
    if {![dict exists $regions $name]} { figure "$name utilization" "no region" [format %.2f $adder_density] FAIL }
  }
}

# row area, less what macros cover
set row_boxes [lmap row [$block getRows] { box_um [$row getBBox] }]
set macro_boxes [lmap inst $macros { box_um [$inst getBBox] }]
set row_area 0.0
foreach row $row_boxes {
  set row_area [expr {$row_area + [overlap $row $row]}]
  foreach macro $macro_boxes { set row_area [expr {$row_area - [overlap $row $macro]}] }
}

# a cell counts in the region that holds its centre
set tolerance 0.03
dict for {name entry} $regions {
  lassign $entry region target
  set region_rows 0.0
  foreach row $row_boxes {
    set part [clip $row $region]
    set region_rows [expr {$region_rows + [overlap $part $part]}]
    foreach macro $macro_boxes { set region_rows [expr {$region_rows - [overlap $part $macro]}] }
  }
  lassign $region rx0 ry0 rx1 ry1
  set used [dict map {kind insts} $kinds {
    set area 0.0
    foreach inst $insts {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} { set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}] }
    }
    set area
  }]
  if {$region_rows <= 0} {
    figure "$name utilization" "no rows" [format %.2f $target] FAIL
    continue
  }
  set logic [expr {[dict get $used logic] / $region_rows}]
  set all [expr {([dict get $used logic] + [dict get $used spare] + [dict get $used decap] + [dict get $used fill]) / $region_rows}]
  # the targets are starting points: judged on the placed design, reported after the tree and repair
  if {$stage eq "7_placed"} {
    figure "$name utilization, logic cells" [format %.3f $logic] [format "%.2f +-%.2f" $target $tolerance] \
      [judge [expr {abs($logic - $target) <= $tolerance}]]
  } else {
    figure "$name utilization, logic cells" [format %.3f $logic] [format "%.2f at placement" $target] report
  }
  figure "$name utilization, all cells" [format %.3f $all] "" report
}

# row area not taken by logic or spares: decap first, filler for the rest
set free [expr {$row_area - [dict get $areas logic] - [dict get $areas spare]}]
figure "free row area (um2)" [format %.0f $free] "" report
if {$free <= 0} {
  figure "decap share of free row area" "no free row area" ">= 0.50" FAIL
} else {
  set decap_share [expr {[dict get $areas decap] / $free}]
  set fill_share [expr {[dict get $areas fill] / $free}]
  figure "decap share of free row area" [format %.3f $decap_share] ">= 0.50" [judge [expr {$decap_share >= 0.5}]]
  figure "filler share of free row area" [format %.3f $fill_share] "" report
  figure "free row area left empty" [format %.3f [expr {1.0 - $decap_share - $fill_share}]] "" report
}

# Spare types: the master, and for a flop the clock port that its clock pin reaches through buffers
# and inverters alone. A flop behind any other cell, a clock gate among them, counts as off the tree.
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[dict exists $clock_sources $name]} { return [dict get $clock_sources $name] }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        set input [[$iterm getInst] findITerm A]
        if {[$input getNet] ne "NULL"} { set source [clock_source [$input getNet]] }
      } else {
        set source "behind [$master getName]"
      }
    }
  }
  dict set clock_sources $name $source
  return $source
}
set spare_clocks [expr {[info exists clock_ports] ? $clock_ports : {clk}}]
set clock_sources [dict create]
set spare_types [dict create]
set flop_faults {}
foreach inst [dict get $kinds spare] {
  set master [$inst getMaster]
  set type [$master getName]
  if {[$inst findITerm CLK] ne "NULL"} {
    set net [[$inst findITerm CLK] getNet]
    set source [expr {$net eq "NULL" ? "unclocked" : [clock_source $net]}]
    if {$source ni $spare_clocks} { lappend flop_faults "[$inst getName] $source" }
    set type "$type on $source"
    foreach {pin tie} {D L_LO SCD L_LO SCE L_LO RESET_B L_HI} {
      set pin_net [[$inst findITerm $pin] getNet]
      set held 0
      if {$pin_net ne "NULL"} {
        foreach iterm [$pin_net getITerms] {
          if {[[$iterm getMTerm] getName] eq $tie} { set held 1 }
        }
      }
      if {!$held} { lappend flop_faults "[$inst getName]/$pin not held by $tie" }
    }
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict lappend spare_types $type [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# the share's denominator is the level's own standard-cell area, spares included, and decap, filler,
# macros and partitions left out
set spare_share [expr {[dict get $areas spare] / ([dict get $areas logic] + [dict get $areas spare])}]
figure "spare groups" [dict size $groups] "" report
figure "spare share of the level's logic and spare cell area" [format "%.2f%%" [expr {100 * $spare_share}]] "1.8 to 2.3%" \
  [judge [expr {$spare_share >= 0.018 && $spare_share <= 0.023}]]
figure "spare flops on a clock port's tree, inputs held" \
  [expr {[llength $flop_faults] ? [join [lrange $flop_faults 0 2] ", "] : "all"}] "all" [judge [expr {![llength $flop_faults]}]]

# Farthest Manhattan distance from a cell to the nearest spare of each type: from every logic cell, and
# for a flop on a second clock from that clock's registers. Spares are binned by 150 um, and a cell
# with none in the bins around it is measured against all.
set limit 150.0
set cell_points {}
set clock_points [dict create]
foreach inst [dict get $kinds logic] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$inst getName]]
  lappend cell_points $point
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} { dict lappend clock_points [clock_source [$clock_pin getNet]] $point }
}
proc nearest {x y bins all} {
  global limit
  set column [expr {int(floor($x / $limit))}]
  set row [expr {int(floor($y / $limit))}]
  set best inf
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {![dict exists $bins $key]} continue
      foreach point [dict get $bins $key] {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best} { set best $distance }
      }
    }
  }
  if {$best <= $limit} { return $best }
  foreach point $all {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}
set main_clock [lindex $spare_clocks 0]
set logic_types {inv buf nand2 nor2 nand3 a21oi o21ai xor2 mux2}
if {![dict size $spare_types]} {
  figure "spare distance" "no spare cells" "<= $limit um" FAIL
}
foreach type [lsort [dict keys $spare_types]] {
  set points [dict get $spare_types $type]
  set bins [dict create]
  foreach point $points {
    dict lappend bins [list [expr {int(floor([lindex $point 0] / $limit))}] [expr {int(floor([lindex $point 1] / $limit))}]] $point
  }
  set source [lindex [regexp -inline { on (\S+)$} $type] 1]
  set from [expr {$source ne "" && $source ne $main_clock ? [dict get $clock_points $source] : $cell_points}]
  set worst {0.0 ""}
  foreach point $from {
    lassign $point x y name
    set distance [nearest $x $y $bins $points]
    if {$distance > [lindex $worst 0]} { set worst [list $distance $name] }
  }
  lassign $worst distance name
  set reach [expr {$source ne "" && $source ne $main_clock ? "$source registers" : "cells"}]
  figure "spare $type" [format "%d, %.1f um from %s (%s)" [llength $points] $distance $reach $name] "<= $limit um" \
    [judge [expr {$distance <= $limit}]]
}
# every group holds a pair of each logic type, a tie of each kind and a flop on the main clock
set short {}
dict for {name insts} $groups {
  set held [dict create]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    foreach type [concat $logic_types tiehi tielo sdfrbpq] {
      if {[string match sg13g2_${type}_* $master] || $master eq "sg13g2_$type"} { dict incr held $type }
    }
  }
  foreach type $logic_types {
    if {![dict exists $held $type] || [dict get $held $type] < 2} { lappend short "$name $type" }
  }
  foreach type {tiehi tielo sdfrbpq} {
    if {![dict exists $held $type]} { lappend short "$name $type" }
  }
}
figure "spare groups with two of each logic type, both ties and a flop" \
  [expr {[llength $short] ? "[llength $short] short: [join [lrange $short 0 2] {, }]" : "all [dict size $groups]"}] "all" \
  [judge [expr {![llength $short]}]]

# Each output port is driven by a cell that drives nothing else, beside its pin. The first row lies
# about 23 um inside the die's edge, and the buffers of a dense pin group share the rows there (the
# AXI outputs' up to 90 um away, run top-25), so beside means within 100 um.
set outputs 0
set shared {}
set farthest {0.0 ""}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr outputs
  set net [$bterm getNet]
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  # constant outputs keep their tie cells, which may hold several ports
  if {[llength $drivers] == 1 && [string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
  if {[llength $drivers] != 1 || [llength $loads] || [llength [$net getBTerms]] != 1} {
    lappend shared "[$bterm getName] ([llength $loads] loads, [llength [$net getBTerms]] ports)"
    continue
  }
  set driver [[lindex $drivers 0] getInst]
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px0 py0 px1 py1
  lassign [box_um [$driver getBBox]] x0 y0 x1 y1
  set distance [expr {abs(($x0 + $x1 - $px0 - $px1) / 2) + abs(($y0 + $y1 - $py0 - $py1) / 2)}]
  if {$distance > [lindex $farthest 0]} { set farthest [list $distance [$bterm getName]] }
  if {$distance > 100.0} { lappend shared [format "%s (driver %.0f um away)" [$bterm getName] $distance] }
}
figure "output ports whose driver drives the port alone, within 100 um" \
  [format "%d of %d, farthest %.1f um at %s%s" [expr {$outputs - [llength $shared]}] $outputs {*}$farthest \
    [expr {[llength $shared] ? ", not: [join [lrange $shared 0 2] {, }]" : ""}]] \
  "all" [judge [expr {![llength $shared]}]]

# TopMetal1 over the spine, the share of its width that each rail's straps cover at mid-height
if {$level eq "bf_top"} {
  set block_width [um [[[ord::get_db] findMaster $partition] getWidth]]
  set spine_x0 [expr {$core_x0 + $block_width}]
  set spine_x1 [expr {$core_x1 - $block_width}]
  set cut_y [expr {($core_y0 + $core_y1) / 2}]
  foreach name $power_nets {
    set covered 0.0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        lassign [box_um $box] x0 y0 x1 y1
        if {$y0 > $cut_y || $y1 < $cut_y} continue
        set covered [expr {$covered + max(0.0, min($x1, $spine_x1) - max($x0, $spine_x0))}]
      }
    }
    set share [expr {$covered / ($spine_x1 - $spine_x0)}]
    figure "spine TopMetal1 share, $name" [format %.3f $share] ">= 0.40" [judge [expr {$share >= 0.40}]]
  }
}

set width_name [tcl::mathfunc::max {*}[lmap line $table { string length [lindex $line 0] }]]
set width_value [tcl::mathfunc::max {*}[lmap line $table { string length [lindex $line 1] }]]
set width_target [tcl::mathfunc::max 6 {*}[lmap line $table { string length [lindex $line 2] }]]
puts "\n$level $stage"
puts [format "%-*s  %-*s  %-*s  %s" $width_name figure $width_value value $width_target target result]
foreach line $table {
  lassign $line name value target verdict
  puts [format "%-*s  %-*s  %-*s  %s" $width_name $name $width_value $value $width_target $target $verdict]
}
if {$failures} {
  puts "$failures checklist figures missed in $level $stage"
  exit 1
}
