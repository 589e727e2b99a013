source [file join [file dirname [info script]] .. open.tcl]

read_views
read_verilog $build_dir/1_synth.v
link_design $top

# abc buffers and shared tie cells
lassign [count_cells] synth_cells synth_buffers synth_area
remove_buffers
lassign [count_cells] unbuffered_cells unbuffered_buffers unbuffered_area
foreach {cell pin} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}
lassign [count_cells] cells buffers cell_area

# the outline follows from the partition's abstract: two columns either side of the spine, over the
# pixel band and the i/o strip
set db [ord::get_db]
set block [ord::get_db_block]
set block_master [$db findMaster $partition]
set block_width [ord::dbu_to_microns [$block_master getWidth]]
set block_height [ord::dbu_to_microns [$block_master getHeight]]
set sram_height [ord::dbu_to_microns [[$db findMaster $sram_master] getHeight]]

# both partition rows see the TopMetal2 straps at one phase
set row_pitch [expr {ceil(($block_height + $row_gap_min) / $grid_tm2_pitch) * $grid_tm2_pitch}]
set row_gap [expr {$row_pitch - $block_height}]
set margin_x [expr {ceil($ring_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($ring_margin / $row_height) * $row_height}]

# The spine's busiest cut lies below the south partition row. It carries every net of the partitions'
# pins but the partial sums and the clock, and the final sum on its way to the pixel banks.
set cut_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match $partial_sum_pins $pin] || $pin in $clock_ports} continue
    dict set cut_nets [$net getName] 1
  }
}
set final_sum 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  foreach pattern $final_adder_patterns {
    if {[string match $pattern [$inst getName]]} { incr final_sum; break }
  }
}
if {![dict size $cut_nets] || !$final_sum} { error "no partition nets or no final sum registers found" }
set cut_count [expr {[dict size $cut_nets] + $final_sum}]

# Metal2 and Metal4 run north-south, and the spine takes a share of their tracks for the cut
set vertical_tracks_per_um 0.0
foreach layer $spine_vertical_layers {
  set vertical_tracks_per_um [expr {$vertical_tracks_per_um + 1.0 / [lindex [dict get $tracks $layer] 1]}]
}
set spine_width [snap [expr {$cut_count / ($spine_track_share * $vertical_tracks_per_um) + 2 * $spine_halo}] $site_width]
set core_width [snap [expr {2 * $block_width + $spine_width}] $site_width]

# The rest of the top's rows make up the i/o strip along the whole width. The top's logic grows by
# scan, port buffers and repair from synthesis to placement.
set placed_area [expr {$cell_area * $top_placement_growth}]
set rows_needed [expr {$placed_area / $top_utilization}]
set spine_length [expr {$pixel_halo + $sram_height + $pixel_gap + 2 * $block_height + $row_gap}]
set spine_rows [expr {($spine_width - 2 * $spine_halo) * $spine_length}]
set io_strip_rows [expr {max($io_strip_rows_min, int(ceil(($rows_needed - $spine_rows) / $core_width / $row_height)))}]
set die_width [expr {$core_width + 2 * $margin_x}]
proc die_height_for {strip_rows} {
  global row_height spine_length tm2_ring_clearance margin_y
  expr {ceil(($strip_rows * $row_height + $spine_length + $tm2_ring_clearance) / $row_height) * $row_height + 2 * $margin_y}
}

# The outline may not exceed the specification's die area, so the strip gives up rows that would take
# it over, as long as the top's logic stays within its utilization tolerance.
set rows_wanted $io_strip_rows
while {$io_strip_rows > $io_strip_rows_min && $die_width * [die_height_for $io_strip_rows] > $die_area_max} {
  incr io_strip_rows -1
}
set row_area [expr {$spine_rows + $io_strip_rows * $core_width * $row_height}]
if {$placed_area / $row_area > $top_utilization + $top_utilization_tolerance} {
  error [format "%d strip rows fit the outline, and the top's logic would fill its rows to %.3f" \
    $io_strip_rows [expr {$placed_area / $row_area}]]
}
set io_strip [expr {$io_strip_rows * $row_height}]
set die_height [die_height_for $io_strip_rows]
set core_height [expr {$die_height - 2 * $margin_y}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
dict for {layer grid} $tracks {
  lassign $grid x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

begin_report floorplan
note [format "cells after synthesis %d, of which buffers %d, area %.0f um2" $synth_cells $synth_buffers $synth_area]
note [format "cells without abc buffers %d, area %.0f um2" $unbuffered_cells $unbuffered_area]
note [format "cells with one tie cell a load %d, area %.0f um2" $cells $cell_area]
note [format "partition %.2f x %.2f um, row gap %.2f um" $block_width $block_height $row_gap]
note [format "busiest spine cut %d nets (%d at the partitions' pins, %d final sum), %.2f tracks a um" \
  $cut_count [dict size $cut_nets] $final_sum $vertical_tracks_per_um]
note [format "spine %.2f um wide, %.2f nets a track at its cut" $spine_width \
  [expr {$cut_count / (($spine_width - 2 * $spine_halo) * $vertical_tracks_per_um)}]]
note [format "placed area %.0f um2 needs %.0f um2 of rows, spine %.0f um2, i/o strip %d rows" \
  $placed_area $rows_needed $spine_rows $rows_wanted]
note [format "i/o strip %d rows within the outline's %.0f um2, rows filled to %.3f" \
  $io_strip_rows $die_area_max [expr {$placed_area / $row_area}]]
note [format "die %.2f x %.2f um, aspect ratio %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# later stages and the checks find the strip by this property
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block io_strip_top [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + $io_strip}]

save_checkpoint 2_floorplan
