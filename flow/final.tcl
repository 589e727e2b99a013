source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] $level routing.tcl]

open_checkpoint_corners 13_eco
set block [ord::get_db_block]

# A net that carries a port's name but is not that port's own net would be that port in the written
# netlist, with a second driver. Splitting a shared output buffer left one behind: the net of port
# s_axi_rdata[30] kept the name s_axi_rdata[22] (run release-1.2). Such a net takes the name of its
# own port, or a name of no port when it has none.
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named eq "NULL" || $named eq [$bterm getNet]} continue
  set ports [$named getBTerms]
  if {[llength $ports] == 1 && [$block findNet [[lindex $ports 0] getName]] eq "NULL"} {
    set name [[lindex $ports 0] getName]
  } else {
    set name [string map {[ _ ] {}} [$named getName]]_net
    if {[$block findNet $name] ne "NULL"} { error "net [$named getName] carries a port's name, and $name is taken" }
  }
  puts "net [$named getName] of port(s) [lmap port $ports {$port getName}] renamed $name"
  $named rename $name
}

# metal fill of the fill stage
source [file join [file dirname [info script]] fill_load.tcl]
read_fill_def $build_dir/fill.def

# hand-off netlist without the cells that carry no signal, and the routed database
set physical {}
foreach name [concat $decap_cells $filler_cells] { lappend physical $name }
write_verilog -remove_cells $physical $build_dir/final.v
write_def $build_dir/final.def
write_db $build_dir/final.odb

# Extraction reorders each net's wire and drops the router's minimum-area patches, so the database and
# DEF are written ahead of it, and ahead of the fill's copy on the ground net. The parasitics without
# fill, the lower bound for hold, are extracted from the written database in a session of their own.
exec env EXTRACT_DB=$build_dir/final.odb EXTRACT_SPEF=$build_dir/final_bare.spef openroad -no_init -exit \
  $flow_dir/extract.tcl >@ stdout 2>@ stderr
ground_fill
extract_corners $build_dir/final.spef
read_corner_spefs $build_dir/final.spef
read_flow_constraints
read_flow_constraints_propagated
begin_report final_timing
report {report_worst_slack -max -digits 3}
report {report_worst_slack -min -digits 3}
report {report_tns -digits 3}
foreach corner {slow fast} {
  report [list report_checks -corner $corner -path_delay min_max -group_path_count 5 -format end]
}
report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report {report_design_area}
