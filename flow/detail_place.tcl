source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_checkpoint 6_global
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
read_constraints sdc/$top.func.sdc
set_layer_parasitics
set_routing_layers -signal $signal_layers
set_dont_use [concat $dont_use_cells $delay_cells]

# slew, capacitance and fanout of the placed nets
estimate_parasitics -placement
repair_nets

# setup, before legalisation; hold waits for the clock tree
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin_placed

detailed_placement -max_displacement $max_displacement
optimize_mirroring
# supplies of the cells that placement added
global_connect

begin_report placement
report {check_placement -verbose}
report {report_design_area}

save_checkpoint 7_placed
write_def $build_dir/7_placed.def
