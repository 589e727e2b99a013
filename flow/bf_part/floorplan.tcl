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
set scan_area [scan_area_increase]

# the logic band is sized for its utilization at placement
set sram [[ord::get_db] findMaster $sram_master]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set band_rows [expr {int(ceil(($cell_area + $scan_area) * $placement_growth / ($band_utilization * $die_width * $row_height)))}]
set die_height [expr {2 * ($edge_margin + $sram_height + $sram_halo_band) + $band_rows * $row_height}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin 0 [expr {$die_width - $edge_margin}] $die_height]
dict for {layer grid} $tracks {
  lassign $grid x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

begin_report floorplan
note [format "cells after synthesis %d, of which buffers %d, area %.0f um2" $synth_cells $synth_buffers $synth_area]
note [format "cells without abc buffers %d, area %.0f um2" $unbuffered_cells $unbuffered_area]
note [format "cells with one tie cell a load %d, area %.0f um2" $cells $cell_area]
note [format "scan flops add %.0f um2" $scan_area]
note [format "die %.2f x %.2f um, logic band %d rows (%.2f um)" $die_width $die_height $band_rows [expr {$band_rows * $row_height}]]

save_checkpoint 2_floorplan
