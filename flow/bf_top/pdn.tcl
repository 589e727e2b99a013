source [file join [file dirname [info script]] .. open.tcl]

open_checkpoint 4_scan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# a ring whose TopMetal1 sides run along the east and west edges, TopMetal1 straps over the top's own
# area (cut where a partition stands) and TopMetal2 straps across the whole die
define_pdn_grid -name core -voltage_domains CORE
# pdngen judges the ring's fit with the TopMetal2 spacing on both axes, so the TopMetal1 sides look
# 1.84 um too wide for the margin. Its check is turned off here, and every supply shape is held to the
# die below instead.
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $grid_ring_width -spacings $grid_ring_spacing \
  -core_offsets $grid_ring_offset -allow_out_of_die
add_pdn_stripe -grid core -layer Metal1 -width $grid_metal1_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_tm1_width -pitch $grid_tm1_pitch -offset $grid_tm1_offset \
  -extend_to_core_ring
# The partition's TopMetal2 fill stripes lie where the top's straps cover them, with a strap's lower
# edge 10.26 um above each multiple of 15 um of the partition, so the straps take their phase from the
# south partitions' origin.
set partition_y [ord::dbu_to_microns [lindex [[$block findInst u_part0] getLocation] 1]]
set tm2_offset [expr {fmod($partition_y + $grid_tm2_stripe_lead - $core_y0 - $grid_tm2_offset_origin + 3 * $grid_tm2_pitch, $grid_tm2_pitch / 2)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $grid_tm2_width -pitch $grid_tm2_pitch -offset $tm2_offset \
  -extend_to_core_ring
# A via stack across the whole strap width blocks the Metal2 and Metal4 tracks under every TopMetal1
# strap at each rail, and the straps cover most of the spine, so each stack is kept narrow.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $grid_rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Pixel banks: a TopMetal1 strap over each column of their upright Metal4 supply pins, joined to it by
# a short via stack whose Metal5 pad is the grid's only Metal5, and to the TopMetal2 straps above.
# The pins stand 11.24 um apart per rail, VDD! and VDDARRAY! in the same columns.
define_pdn_grid -name sram -macro -cells $sram_master
add_pdn_stripe -grid sram -layer TopMetal1 -width $grid_bank_tm1_width -pitch $grid_bank_tm1_pitch \
  -offset $grid_bank_tm1_offset -spacing [expr {$grid_bank_tm1_pitch / 2 - $grid_bank_tm1_width}]
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows $grid_bank_via_rows
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 straps are their supply pins
define_pdn_grid -name partition -macro -cells $partition
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# supply shapes inside the die
set die [$block getDieArea]
foreach name $power_nets {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        error [format "%s: %s shape (%.2f %.2f) (%.2f %.2f) leaves the die" $name $layer \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}

# Beside a pixel bank, the bank's Metal5 straps reach under the TopMetal1 strap that they join, and a
# rail's via stack that lands in or just beside one sets its cuts and pads across the strap's own
# (TV1.a, TV1.b and M5.b, run top-7). Those stacks are taken out with their small metal patches, since
# the strap's own vias join the same supply there. Every pad under 1 um2 at the stack goes with it.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set reach [ord::microns_to_dbu 1.0]
set patch_area [expr {[ord::microns_to_dbu 1.0] ** 2}]
set stacks_removed 0
foreach name $power_nets {
  set straps {}
  set patches {}
  set stacks [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $metal5} { lappend straps $box }
        if {[$box getDX] * [$box getDY] < $patch_area} { lappend patches $box }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      dict lappend stacks [$box getViaXY] [list $box [$via getBottomLayer]]
    }
  }
  dict for {point vias} $stacks {
    lassign $point x y
    if {$metal1 ni [lmap entry $vias { lindex $entry 1 }]} continue
    set near 0
    foreach strap $straps {
      if {$x >= [$strap xMin] - $reach && $x <= [$strap xMax] + $reach && $y >= [$strap yMin] - $reach \
          && $y <= [$strap yMax] + $reach} { set near 1 }
    }
    if {!$near} continue
    foreach entry $vias { odb::dbSBox_destroy [lindex $entry 0] }
    foreach patch $patches {
      if {$x >= [$patch xMin] && $x <= [$patch xMax] && $y >= [$patch yMin] && $y <= [$patch yMax]} {
        odb::dbSBox_destroy $patch
      }
    }
    incr stacks_removed
  }
}
puts "rail via stacks taken out at the pixel banks' Metal5 straps: $stacks_removed"

# taps: each rail is fed on the ring's TopMetal2 sides at one sixth, one half and five sixths of the
# width, three on the north edge and three on the south
set tech [ord::get_db_tech]
set tm2 [$tech findLayer TopMetal2]
foreach name $power_nets {
  set net [$block findNet $name]
  set sides {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2} continue
      set y0 [ord::dbu_to_microns [$box yMin]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if {$y1 <= $core_y0 || $y0 >= $core_y1} { lappend sides [list $y0 $y1] }
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 2} { error "$name: expected a north and a south ring side on TopMetal2, found $sides" }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach side $sides {
    lassign $side y0 y1
    foreach sixth $tap_sixths {
      set x [expr {$die_width * $sixth / 6.0}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tm2 [ord::microns_to_dbu [expr {$x - $tap_length / 2}]] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu [expr {$x + $tap_length / 2}]] [ord::microns_to_dbu $y1]
      $bpin setPlacementStatus FIRM
    }
  }
}

begin_report pdn
foreach net $power_nets {
  report [list check_power_grid -net $net -floorplanning -error_file $build_dir/reports/pdn_$net.rpt]
}
foreach name $power_nets {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      note [format "%s tap on TopMetal2 at (%.2f %.2f) (%.2f %.2f)" $name [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

save_checkpoint 5_pdn
