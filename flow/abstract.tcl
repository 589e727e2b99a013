source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corner $::env(CORNER)
set source $::env(SOURCE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
open_checkpoint $source $corner
set_layer_parasitics
if {$source eq "final" && $corner eq "typical"} {
  read_spef $build_dir/final.spef
} elseif {$source eq "final"} {
  read_spef [corner_spef $build_dir/final.spef $corner]
} else {
  estimate_parasitics -placement
}

# The views are written without the SDC's port drivers, because write_timing_model counts the clock
# port's driving cell into every arc. The top drives the pins with its own cells.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
set_propagated_clock [all_clocks]
read_constraints sdc/$top.func.sdc
set_propagated_clock [all_clocks]
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

# the top applies its own derates and uncertainty to the model's arcs
unset_timing_derate
unset_clock_uncertainty -setup -hold [get_clocks clk]

set model $view_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model

# The clock insertion arcs on the clock pin are recorded for the top's clock plan and dropped from
# the view, since the setup, hold and output arcs already count the partition's own tree from its pin.
set stream [open $model]
set text [read $stream]
close $stream
set latency {}
foreach {match type value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;[^\}]*?values\("([-0-9.e]+)"\)} $text] {
  dict lappend latency $type $value
}
if {![dict exists $latency max]} { error "$model: no clock insertion arc" }
set stream [open $view_dir/${top}_$corner.latency w]
puts $stream [format "min %.4f max %.4f" [tcl::mathfunc::min {*}[dict get $latency min]] [tcl::mathfunc::max {*}[dict get $latency max]]]
close $stream
set text [regsub -all {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : (min|max)_clock_tree_path;\n(?: *[^\n]*\n)*? *cell_fall\(scalar\) \{\n[^\n]*\n *\}\n *\}} $text {}]
if {[string match *clock_tree_path* $text]} { error "$model: clock insertion arcs left in the model" }
set stream [open $model w]
puts -nonewline $stream $text
close $stream

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}
